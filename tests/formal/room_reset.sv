// ============================================================================
// room_reset.sv : room flags with and without the slack reset
// ============================================================================

module room_reset
  import pqi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 admit_valid,
  input  logic [QUEUE_W-1:0]   admit_queue,
  input  logic                 drop_valid,
  input  logic [QUEUE_W-1:0]   drop_queue,
  input  logic                 consume_valid,
  input  logic [QUEUE_W-1:0]   consume_queue,
  input  logic [INDEX_W-1:0]   consume_count,
  input  logic                 clear_valid,
  input  logic [QUEUES-1:0]    clear_select,
  input  logic [QUEUE_W-1:0]   clear_queue,
  input  logic [INDEX_W-1:0]   clear_last,
  input  logic [QUEUES*4-1:0]  element_size,
  input  logic [QUEUES-1:0]    enable,
  input  logic [QUEUE_W-1:0]   probe
);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0] room_rtl;
  logic [QUEUES-1:0] room_mutant;

  resp_poster_room u_reset (
    .clk           (clk),
    .rst           (rst),
    .admit_valid   (admit_valid),
    .admit_queue   (admit_queue),
    .drop_valid    (drop_valid),
    .drop_queue    (drop_queue),
    .consume_valid (consume_valid),
    .consume_queue (consume_queue),
    .consume_count (consume_count),
    .clear_valid   (clear_valid),
    .clear_select  (clear_select),
    .clear_queue   (clear_queue),
    .clear_last    (clear_last),
    .element_size  (element_size),
    .enable        (enable),
    .oq_room       (room_rtl)
  );

  resp_poster_room_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .admit_valid   (admit_valid),
    .admit_queue   (admit_queue),
    .drop_valid    (drop_valid),
    .drop_queue    (drop_queue),
    .consume_valid (consume_valid),
    .consume_queue (consume_queue),
    .consume_count (consume_count),
    .clear_valid   (clear_valid),
    .clear_select  (clear_select),
    .clear_queue   (clear_queue),
    .clear_last    (clear_last),
    .element_size  (element_size),
    .enable        (enable),
    .oq_room       (room_mutant)
  );

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  logic               started = 1'b0;
  logic [QUEUE_W-1:0] past_probe;
  logic               past_rst;
  logic [QUEUES-1:0]  past_enable;
  logic [QUEUES-1:0]  past_select;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    past_probe  <= probe;
    past_rst    <= rst;
    past_enable <= enable;
    past_select <= clear_select;
  end

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // The probe queue is free but held, so one proof covers every queue. The
  // restart rules below are proved on the poster by its own proof.
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assume (probe == past_probe);
`ifndef FREE_CLEAR
      assume (clear_select == (clear_valid ? QUEUES'(1) << clear_queue : QUEUES'(0)));
`endif
`ifndef FREE_ENABLE
      if (past_rst)
        assume (enable == '0);
      else
        assume (((enable ^ past_enable) & ~past_select) == '0);
`endif
    end
  end

  // --------------------------------------------------------------------------
  // Room flag of the probe queue
  // --------------------------------------------------------------------------

  always_comb begin
    if (started)
      assert (room_rtl[probe] == room_mutant[probe]);
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  // The copies hold different slack for the probe, and the probe later has
  // room again
  logic diverged = 1'b0;

  always_ff @(posedge clk) begin
    if (started && u_reset.slack[probe] != u_mutant.slack[probe])
      diverged <= 1'b1;
  end

  always_comb begin
    if (started)
      cover (diverged && room_rtl[probe]);
  end

`ifndef ROOM_ONLY

  // --------------------------------------------------------------------------
  // Induction invariants, event pipeline
  // --------------------------------------------------------------------------

  // A drop entry is compared only while it is queued, because an entry that
  // was never written since reset holds a different power-up value in each
  // copy. So is the registered head entry.
  always_comb begin
    if (started) begin
      assert (u_reset.a_valid    == u_mutant.a_valid);
      assert (u_reset.a_queue    == u_mutant.a_queue);
      assert (u_reset.d_valid    == u_mutant.d_valid);
      assert (u_reset.d_queue    == u_mutant.d_queue);
      assert (u_reset.drop_head  == u_mutant.drop_head);
      assert (u_reset.drop_tail  == u_mutant.drop_tail);
      assert (u_reset.drop_count == u_mutant.drop_count);
      assert (2'(u_reset.drop_tail - u_reset.drop_head) == u_reset.drop_count[1:0]);
      for (int k = 0; k < 4; k++)
        if (3'(k) < u_reset.drop_count)
          assert (u_reset.drop_entry[2'(u_reset.drop_head + 2'(k))] ==
                  u_mutant.drop_entry[2'(u_reset.drop_head + 2'(k))]);
      // The registered head entry is the entry at the head
      if (u_reset.drop_count != 3'd0) begin
        assert (u_reset.drop_front == u_reset.drop_entry[u_reset.drop_head]);
        assert (u_mutant.drop_front == u_mutant.drop_entry[u_mutant.drop_head]);
      end

      assert (u_reset.we_valid  == u_mutant.we_valid);
      assert (u_reset.wc_valid  == u_mutant.wc_valid);
      assert (u_reset.w_same    == u_mutant.w_same);
      assert (u_reset.wc_queue  == u_mutant.wc_queue);
      assert (u_reset.wc_amount == u_mutant.wc_amount);
      if (u_reset.we_valid) begin
        assert (u_reset.we_queue == u_mutant.we_queue);
        assert (u_reset.we_delta == u_mutant.we_delta);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Induction invariants, probe queue
  // --------------------------------------------------------------------------

  always_comb begin
    if (started && enable[probe]) begin
      assert (u_reset.slack[probe] == u_mutant.slack[probe]);
      if (u_reset.we_valid && u_reset.we_queue == probe)
        assert (u_reset.we_value == u_mutant.we_value);
      if (u_reset.wc_valid && u_reset.wc_queue == probe)
        assert (u_reset.wc_value == u_mutant.wc_value);
    end
  end

`endif

endmodule
