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
  input  logic [QUEUES-1:0]         clear_select,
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
  localparam int DROPS   = 4;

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
  // Drop queue
  // --------------------------------------------------------------------------

  // Admissions and drops share one update port. Admissions come at least
  // five cycles apart and go first; a drop only returns room, so it may
  // wait here.
  logic [QUEUE_W-1:0] drop_entry [DROPS];
  logic [1:0]         drop_head;
  logic [1:0]         drop_tail;
  logic [2:0]         drop_count;
  logic               drop_pop;

  assign drop_pop = ~a_valid & (drop_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_head  <= '0;
      drop_tail  <= '0;
      drop_count <= '0;
    end else begin
      if (d_valid)
        drop_tail <= drop_tail + 2'd1;
      if (drop_pop)
        drop_head <= drop_head + 2'd1;
      drop_count <= drop_count + {2'b0, d_valid} - {2'b0, drop_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid)
      drop_entry[drop_tail] <= d_queue;
  end

  // The entry at the head, registered: the value that drop_entry[drop_head]
  // takes at each edge, with the write of that edge passed through. The read
  // stage's queue then needs no select behind the head pointer.
  logic [QUEUE_W-1:0] drop_front;
  logic [1:0]         drop_head_next;

  assign drop_head_next = rst ? 2'd0 : drop_pop ? drop_head + 2'd1 : drop_head;

  always_ff @(posedge clk) begin
    if (d_valid & (drop_tail == drop_head_next))
      drop_front <= d_queue;
    else
      drop_front <= drop_entry[drop_head_next];
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic               e_valid;
  logic [QUEUE_W-1:0] e_queue;
  logic [SLACK_W-1:0] e_elements;
  logic [SLACK_W-1:0] e_read;
  logic [SLACK_W-1:0] c_read;

  logic               we_valid;
  logic [QUEUE_W-1:0] we_queue;
  logic [SLACK_W-1:0] we_value;
  logic [SLACK_W-1:0] we_delta;
  logic               wc_valid;
  logic [QUEUE_W-1:0] wc_queue;
  logic [SLACK_W-1:0] wc_value;
  logic [SLACK_W-1:0] wc_amount;
  logic               w_same;
  logic [SLACK_W-1:0] e_sum;
  logic [SLACK_W-1:0] c_sum;

  assign e_valid    = a_valid | drop_pop;
  assign e_queue    = a_valid ? a_queue : drop_front;
  assign e_elements = elements(element_size[e_queue*4 +: 4]);

  // Same-queue bypass from the write stage and from a restart
  always_comb begin
    if (clear_valid & (clear_queue == e_queue))
      e_read = {1'b0, clear_last};
    else if (we_valid & (we_queue == e_queue))
      e_read = e_sum;
    else if (wc_valid & ~w_same & (wc_queue == e_queue))
      e_read = c_sum;
    else
      e_read = slack[e_queue];

    if (clear_valid & (clear_queue == consume_queue))
      c_read = {1'b0, clear_last};
    else if (we_valid & (we_queue == consume_queue))
      c_read = e_sum;
    else if (wc_valid & ~w_same & (wc_queue == consume_queue))
      c_read = c_sum;
    else
      c_read = slack[consume_queue];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      we_valid <= 1'b0;
      wc_valid <= 1'b0;
      w_same   <= 1'b0;
    end else begin
      we_valid <= e_valid;
      wc_valid <= consume_valid;
      w_same   <= e_valid & consume_valid & (e_queue == consume_queue);
    end
  end

  always_ff @(posedge clk) begin
    we_queue  <= e_queue;
    we_value  <= e_read;
    we_delta  <= a_valid ? -e_elements : e_elements;
    wc_queue  <= consume_queue;
    wc_value  <= c_read;
    wc_amount <= {1'b0, consume_count};
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  // Two events on one queue meet in the admission port's sum
  assign e_sum = we_value + we_delta + (w_same ? wc_amount : '0);
  assign c_sum = wc_value + wc_amount;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst)
        slack[q] <= '0;
      else if (clear_select[q])
        slack[q] <= {1'b0, clear_last};
      else if (we_valid & (we_queue == QUEUE_W'(q)))
        slack[q] <= e_sum;
      else if (wc_valid & ~w_same & (wc_queue == QUEUE_W'(q)))
        slack[q] <= c_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Room
  // --------------------------------------------------------------------------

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
