// ============================================================================
// resp_poster_room.sv : outbound room accounting per queue
// ============================================================================

module resp_poster_room
  import pqi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Events
  input  logic                      admit_valid,
  input  logic [QUEUE_W-1:0]        admit_queue,
  input  logic                      drop_valid,
  input  logic [QUEUE_W-1:0]        drop_queue,
  input  logic                      consume_valid,
  input  logic [QUEUE_W-1:0]        consume_queue,
  input  logic [INDEX_W-1:0]        consume_count,
  input  logic                      clear_valid,
  input  logic [QUEUE_W-1:0]        clear_queue,
  input  logic [INDEX_W-1:0]        clear_last,

  // Per-queue configuration copies
  input  logic [QUEUES*4-1:0]       element_size,
  input  logic [QUEUES-1:0]         enable,

  output logic [QUEUES-1:0]         oq_room
);

  // slack(q) = free(q) - owed(q) * n(q). A response write lowers free by n
  // and owed by one, so it leaves slack unchanged and needs no update here.
  // Admission holds while slack >= n, which is (owed + 1) * n <= free.
  localparam int SLACK_W = INDEX_W + 1;

  function automatic logic [SLACK_W-1:0] elements(input logic [3:0] size);
    if (size <= 4'd1)
      return SLACK_W'(4);
    else if (size <= 4'd3)
      return SLACK_W'(2);
    else
      return SLACK_W'(1);
  endfunction

  logic [SLACK_W-1:0] slack [QUEUES];

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  logic               a_valid;
  logic [QUEUE_W-1:0] a_queue;
  logic               d_valid;
  logic [QUEUE_W-1:0] d_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= admit_valid;
      d_valid <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_queue <= admit_queue;
    d_queue <= drop_queue;
  end

  // --------------------------------------------------------------------------
  // Common adders
  // --------------------------------------------------------------------------

  // Events of one cycle may meet on a queue. The admit sum then carries the
  // drop and the consumption, and the drop sum carries the consumption.
  logic [SLACK_W-1:0] a_elements;
  logic [SLACK_W-1:0] d_elements;
  logic [SLACK_W-1:0] c_amount;
  logic               ad_same;
  logic               c_meets_a;
  logic               c_meets_d;
  logic [SLACK_W-1:0] a_sum;
  logic [SLACK_W-1:0] d_sum;
  logic [SLACK_W-1:0] c_sum;

  assign a_elements = elements(element_size[a_queue*4 +: 4]);
  assign d_elements = elements(element_size[d_queue*4 +: 4]);
  assign c_amount   = {1'b0, consume_count};
  assign ad_same    = d_valid & (d_queue == a_queue);
  assign c_meets_a  = consume_valid & (consume_queue == a_queue);
  assign c_meets_d  = consume_valid & (consume_queue == d_queue);

  assign a_sum = slack[a_queue] - (ad_same ? '0 : a_elements) + (c_meets_a ? c_amount : '0);
  assign d_sum = slack[d_queue] + d_elements + (c_meets_d ? c_amount : '0);
  assign c_sum = slack[consume_queue] + c_amount;

  // --------------------------------------------------------------------------
  // Per-queue slack and room
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst)
        slack[q] <= '0;
      else if (clear_valid & (clear_queue == QUEUE_W'(q)))
        slack[q] <= {1'b0, clear_last};
      else if (a_valid & (a_queue == QUEUE_W'(q)))
        slack[q] <= a_sum;
      else if (d_valid & (d_queue == QUEUE_W'(q)))
        slack[q] <= d_sum;
      else if (consume_valid & (consume_queue == QUEUE_W'(q)))
        slack[q] <= c_sum;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst)
        oq_room[q] <= 1'b0;
      else
        oq_room[q] <= enable[q] & ~slack[q][SLACK_W-1] &
                      (slack[q] >= elements(element_size[q*4 +: 4]));
    end
  end

endmodule
