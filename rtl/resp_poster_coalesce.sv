// ============================================================================
// resp_poster_coalesce.sv : interrupt coalescing per outbound queue
// ============================================================================

module resp_poster_coalesce
  import pqi_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // One written response
  input  logic               post_valid,
  input  logic [QUEUE_W-1:0] post_queue,
  input  logic               post_irq_enable,
  input  logic [7:0]         post_threshold,
  input  logic [15:0]        post_timeout,

  // Context write to word 2
  input  logic               clear_valid,
  input  logic [QUEUE_W-1:0] clear_queue,

  // Interrupt request to the crossing
  output logic               irq_valid,
  input  logic               irq_ready,
  output logic [QUEUE_W-1:0] irq_vector
);

  logic [7:0]        count    [QUEUES];
  logic [15:0]       deadline [QUEUES];
  logic [QUEUES-1:0] armed;
  logic [QUEUES-1:0] due;
  logic [15:0]       now;

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      now <= '0;
    else
      now <= now + 16'd1;
  end

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  logic               event_valid;
  logic [QUEUE_W-1:0] event_queue;
  logic [7:0]         event_threshold;
  logic [15:0]        event_timeout;

  always_ff @(posedge clk) begin
    if (rst)
      event_valid <= 1'b0;
    else
      event_valid <= post_valid & post_irq_enable;
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      event_queue     <= post_queue;
      event_threshold <= post_threshold;
      event_timeout   <= post_timeout;
    end
  end

  // --------------------------------------------------------------------------
  // Count and time-out
  // --------------------------------------------------------------------------

  // An interrupt accepted in the cycle of a response restarts the count, so
  // that response becomes the first of the next interval.
  logic               accepted;
  logic               restart;
  logic [7:0]         count_base;
  logic [7:0]         count_next;
  logic               reach;

  assign accepted   = irq_valid & irq_ready;
  assign restart    = accepted & (irq_vector == event_queue);
  assign count_base = restart ? 8'd0 : count[event_queue];
  assign count_next = (count_base == 8'hFF) ? count_base : count_base + 8'd1;
  assign reach      = (count_next == event_threshold) | (event_threshold <= 8'd1);

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        count[q] <= '0;
        armed[q] <= 1'b0;
        due[q]   <= 1'b0;
      end else if (clear_valid & (clear_queue == QUEUE_W'(q))) begin
        count[q] <= '0;
        armed[q] <= 1'b0;
        due[q]   <= 1'b0;
      end else if (event_valid & (event_queue == QUEUE_W'(q))) begin
        count[q] <= count_next;
        if (count_base == 8'd0)
          armed[q] <= event_timeout != 16'd0;
        else if (armed[q] & (deadline[q] == now))
          armed[q] <= 1'b0;
        due[q] <= reach | (due[q] & ~(loaded & (irq_vector == QUEUE_W'(q)))) |
                  (armed[q] & ~restart & (deadline[q] == now));
      end else if (accepted & (irq_vector == QUEUE_W'(q))) begin
        count[q] <= '0;
        armed[q] <= 1'b0;
        if (loaded & (irq_vector == QUEUE_W'(q)))
          due[q] <= 1'b0;
      end else if (loaded & (irq_vector == QUEUE_W'(q))) begin
        due[q] <= 1'b0;
      end else if (armed[q] & (deadline[q] == now)) begin
        armed[q] <= 1'b0;
        due[q]   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (event_valid & (event_queue == QUEUE_W'(q)) & (count_base == 8'd0))
        deadline[q] <= now + event_timeout;
    end
  end

  // --------------------------------------------------------------------------
  // Request selection, round-robin
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0]  candidates;
  logic [QUEUES-1:0]  upper;
  logic               found_upper;
  logic               found_any;
  logic [QUEUE_W-1:0] pick_upper;
  logic [QUEUE_W-1:0] pick_any;
  logic               load;
  logic [QUEUE_W-1:0] selected;
  logic               loaded;
  logic [QUEUE_W-1:0] last_vector;

  // A queue leaves the candidates when it is loaded into the output
  // register; its count and time restart when the crossing accepts it.
  always_comb begin
    candidates = due;
    if (loaded)
      candidates[irq_vector] = 1'b0;
    for (int q = 0; q < QUEUES; q++)
      upper[q] = candidates[q] & (QUEUE_W'(q) > last_vector);
  end

  always_comb begin
    found_upper = 1'b0;
    pick_upper  = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (upper[q]) begin
        found_upper = 1'b1;
        pick_upper  = QUEUE_W'(q);
      end
    end
    found_any = 1'b0;
    pick_any  = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (candidates[q]) begin
        found_any = 1'b1;
        pick_any  = QUEUE_W'(q);
      end
    end
  end

  assign load     = ~irq_valid | irq_ready;
  assign selected = found_upper ? pick_upper : pick_any;

  always_ff @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else
      loaded <= load & found_any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_valid   <= 1'b0;
      irq_vector  <= '0;
      last_vector <= '0;
    end else if (load) begin
      irq_valid <= found_any;
      if (found_any) begin
        irq_vector  <= selected;
        last_vector <= selected;
      end
    end
  end

endmodule
