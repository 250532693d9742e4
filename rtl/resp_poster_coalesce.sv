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
  input  logic [QUEUES-1:0]  clear_select,

  // Interrupt request to the crossing
  output logic               irq_valid,
  input  logic               irq_ready,
  output logic [QUEUE_W-1:0] irq_vector
);

  // Time-outs are checked for one queue a cycle, queue q when now[5:0] = q,
  // so an interrupt by time-out is raised up to 63 cycles after its time.
  // The deadline kept is the first visit at or after it, in units of 64.
  localparam int NOW_W  = 17;
  localparam int LAP_W  = NOW_W - QUEUE_W;

  logic [7:0]        count    [QUEUES];
  logic [LAP_W-1:0]  deadline [QUEUES];
  logic [QUEUES-1:0] armed;
  logic [QUEUES-1:0] due;
  logic [NOW_W-1:0]  now;

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      now <= '0;
    else
      now <= now + NOW_W'(1);
  end

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  // The count of the queue is read a cycle ahead of its update. Counted
  // write responses are at least two cycles apart, because every PI
  // write-back follows the response write that it announces, so two events
  // never meet here.
  logic               post_event;
  logic [QUEUE_W-1:0] post_event_queue;
  logic [7:0]         post_event_threshold;
  logic [15:0]        post_event_timeout;
  logic               event_valid;
  logic [QUEUE_W-1:0] event_queue;
  logic [7:0]         event_threshold;
  logic [LAP_W-1:0]   event_lap;
  logic               event_timed;
  logic [7:0]         event_count;
  logic               accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_event  <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      post_event  <= post_valid & post_irq_enable;
      event_valid <= post_event;
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      post_event_queue     <= post_queue;
      post_event_threshold <= post_threshold;
      post_event_timeout   <= post_timeout;
    end
  end

  // One cycle more keeps the first visit after the cycle of the update.
  // The lap is the upper part of the expiry plus 0, 1 or 2: the carry out of
  // the lower part, and one more where the queue's visit in that lap has
  // passed. The three upper sums are made apart and chosen after the lower
  // part: as one sum behind the compare they made a ripple of full adders.
  logic [QUEUE_W:0]   expiry_low;
  (* keep *) logic [LAP_W-1:0] lap_base;
  (* keep *) logic [LAP_W-1:0] lap_next;
  (* keep *) logic [LAP_W-1:0] lap_after;
  logic [1:0]         lap_step;
  logic [LAP_W-1:0]   lap_new;

  assign expiry_low        = {1'b0, now[QUEUE_W-1:0]} + {1'b0, post_event_timeout[QUEUE_W-1:0]} + (QUEUE_W+1)'(1);
  assign lap_base          = now[NOW_W-1:QUEUE_W] + LAP_W'(post_event_timeout[15:QUEUE_W]);
  assign lap_next          = now[NOW_W-1:QUEUE_W] + LAP_W'(post_event_timeout[15:QUEUE_W]) + LAP_W'(1);
  assign lap_after         = now[NOW_W-1:QUEUE_W] + LAP_W'(post_event_timeout[15:QUEUE_W]) + LAP_W'(2);
  assign lap_step          = {1'b0, expiry_low[QUEUE_W]} +
                             {1'b0, post_event_queue < expiry_low[QUEUE_W-1:0]};
  assign lap_new           = (lap_step == 2'd0) ? lap_base : (lap_step == 2'd1) ? lap_next : lap_after;

  always_ff @(posedge clk) begin
    event_queue     <= post_event_queue;
    event_threshold <= post_event_threshold;
    event_lap       <= lap_new;
    event_timed     <= post_event_timeout != 16'd0;
    if (clear_select[post_event_queue] | (accepted & (irq_vector == post_event_queue)))
      event_count <= '0;
    else
      event_count <= count[post_event_queue];
  end

  // --------------------------------------------------------------------------
  // Count and time-out
  // --------------------------------------------------------------------------

  // An interrupt accepted in the cycle of a response restarts the count, so
  // that response becomes the first of the next interval.
  logic               restart;
  logic [7:0]         count_base;
  logic [7:0]         count_next;
  logic               reach;

  assign accepted   = irq_valid & irq_ready;
  assign restart    = accepted & (irq_vector == event_queue);
  assign count_base = restart ? 8'd0 : event_count;
  assign count_next = (count_base == 8'hFF) ? count_base : count_base + 8'd1;
  assign reach      = (count_next == event_threshold) | (event_threshold <= 8'd1);

  // --------------------------------------------------------------------------
  // Time-out scan
  // --------------------------------------------------------------------------

  // The deadline of the queue is compared in one cycle and acted on in the
  // next, unless the queue was armed again in between. The queue's armed bit
  // and deadline are read a cycle ahead, from the values that its registers
  // take at that edge, so that the compare needs no select.
  logic [QUEUE_W-1:0] scan_queue;
  logic [QUEUE_W-1:0] scan_next;
  logic               scan_armed;
  logic [LAP_W-1:0]   scan_deadline;
  logic               scan_hit;
  logic [QUEUE_W-1:0] hit_queue;
  logic               hit_valid;
  logic               rearm;
  logic               deadline_write;
  logic [QUEUES-1:0]  expired;

  assign scan_queue     = now[QUEUE_W-1:0];
  assign scan_next      = scan_queue + QUEUE_W'(1);
  assign scan_hit       = scan_armed & (scan_deadline == now[NOW_W-1:QUEUE_W]);
  assign rearm          = event_valid & (count_base == 8'd0) & (event_queue == scan_queue);
  assign deadline_write = event_valid & (count_base == 8'd0);

  // The next armed bit of that one queue, by the same rules as its register.
  // A time-out acts on the queue scanned a cycle before, never on the next
  // one, so expiry is left out here.
  logic next_event;
  logic next_accepted;
  logic armed_ahead;

  assign next_event    = event_valid & (event_queue == scan_next);
  assign next_accepted = accepted & (irq_vector == scan_next);

  always_comb begin
    armed_ahead = armed[scan_next];
    if (rst | clear_select[scan_next])
      armed_ahead = 1'b0;
    else if (next_event) begin
      if (count_base == 8'd0)
        armed_ahead = event_timed;
    end else if (next_accepted)
      armed_ahead = 1'b0;
  end

  always_ff @(posedge clk) begin
    scan_armed <= armed_ahead;
    if (deadline_write & (event_queue == scan_next))
      scan_deadline <= event_lap;
    else
      scan_deadline <= deadline[scan_next];
  end

  always_ff @(posedge clk) begin
    if (rst)
      hit_valid <= 1'b0;
    else
      hit_valid <= scan_hit & ~rearm;
  end

  always_ff @(posedge clk) begin
    hit_queue <= scan_queue;
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      expired[q] = hit_valid & (hit_queue == QUEUE_W'(q)) & armed[q];
  end

  // A queue in the output register is not made due again. Its interrupt is
  // accepted after every response counted meanwhile, and acceptance restarts
  // the count, so a second interrupt would announce nothing new.
  logic [QUEUES-1:0] waiting;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      waiting[q] = irq_valid & (irq_vector == QUEUE_W'(q));
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        count[q] <= '0;
        armed[q] <= 1'b0;
        due[q]   <= 1'b0;
      end else if (clear_select[q]) begin
        count[q] <= '0;
        armed[q] <= 1'b0;
        due[q]   <= 1'b0;
      end else if (event_valid & (event_queue == QUEUE_W'(q))) begin
        count[q] <= count_next;
        if (count_base == 8'd0)
          armed[q] <= event_timed;
        else if (expired[q])
          armed[q] <= 1'b0;
        if (restart)
          due[q] <= reach;
        else if (waiting[q])
          due[q] <= 1'b0;
        else
          due[q] <= reach | due[q] | expired[q];
      end else if (accepted & (irq_vector == QUEUE_W'(q))) begin
        count[q] <= '0;
        armed[q] <= 1'b0;
        due[q]   <= 1'b0;
      end else if (waiting[q]) begin
        if (expired[q])
          armed[q] <= 1'b0;
        due[q] <= 1'b0;
      end else if (expired[q]) begin
        armed[q] <= 1'b0;
        due[q]   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (deadline_write & (event_queue == QUEUE_W'(q)))
        deadline[q] <= event_lap;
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
