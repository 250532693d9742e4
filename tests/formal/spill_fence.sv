// ============================================================================
// spill_fence.sv : spill queue empty whenever the fence sees empty banks
// ============================================================================

module spill_fence
  import pqi_pkg::*;
#(
  parameter int BANKS = 6,
  parameter int DEPTH = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  alloc_write,
  input  logic [BANKS-1:0]                      alloc_select,
  input  logic [SLOT_W-1:0]                     alloc_slot,
  input  logic [KEY_W-1:0]                      alloc_key,
  input  logic [BODY_W-1:0]                     alloc_body,
  input  logic                                  cpl_lookup_valid,
  input  logic [TAG_W-1:0]                      cpl_lookup_tag,
  input  logic                                  cpl_lookup_committed,
  input  logic [BANKS-1:0]                      bank_lookup_busy,
  input  logic [BANKS-1:0]                      bank_lookup_abort,
  input  logic [BANKS-1:0][BODY_DATA_W-1:0]     bank_body_word,
  input  logic [BANKS-1:0][BODY_HAMMING_W-1:0]  bank_body_syndrome,
  input  logic [BANKS-1:0]                      bank_body_parity,
  input  logic [BANKS-1:0]                      bank_scan_mark,
  input  logic [BANKS-1:0]                      bank_scan_last,
  input  logic [BANKS-1:0]                      bank_key_corrected,
  input  logic [BANKS-1:0]                      bank_key_uncorrectable,
  input  logic [BANKS-1:0]                      bank_free_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]          bank_free_slot,
  input  logic [BANKS-1:0]                      key_drain
);

  localparam int SPILL_W = $clog2(KEY_SPILL);
  localparam int ENTRY_W = 4 + SLOT_W + KEY_W;
  localparam int COUNT_W = $clog2(DEPTH) + 1;

  logic             alloc_stage_free;
  logic [BANKS-1:0] available;
  logic             keys_empty;
  logic [BANKS-1:0] bank_push_valid;
  logic [BANKS-1:0] bank_key_full;
  logic [BANKS-1:0] bank_key_room;
  logic [BANKS-1:0] bank_key_empty;

  // --------------------------------------------------------------------------
  // Crossbar under test
  // --------------------------------------------------------------------------

  bank_xbar #(
    .BANKS                  (BANKS)
  ) u_xbar (
    .clk                    (clk),
    .rst                    (rst),
    .alloc_write            (alloc_write),
    .alloc_select           (alloc_select),
    .alloc_slot             (alloc_slot),
    .alloc_key              (alloc_key),
    .alloc_body             (alloc_body),
    .alloc_stage_free       (alloc_stage_free),
    .available              (available),
    .free_slot              (),
    .keys_empty             (keys_empty),
    .commit_valid           (),
    .cpl_lookup_valid       (cpl_lookup_valid),
    .cpl_lookup_tag         (cpl_lookup_tag),
    .cpl_lookup_committed   (cpl_lookup_committed),
    .cpl_body_valid         (),
    .cpl_body_data          (),
    .cpl_body_uncorrectable (),
    .cpl_body_abort         (),
    .cpl_body_busy          (),
    .ecc_body_corrected     (),
    .ecc_body_uncorrectable (),
    .scan_done              (),
    .scan_marks             (),
    .abort_commit_valid     (),
    .abort_commit_committed (),
    .ecc_key_corrected      (),
    .ecc_key_uncorrectable  (),
    .bank_alloc_new         (),
    .bank_alloc_write       (),
    .bank_alloc_slot        (),
    .bank_alloc_body        (),
    .bank_push_valid        (bank_push_valid),
    .bank_push_slot         (),
    .bank_push_key          (),
    .bank_lookup_hit        (),
    .bank_lookup_slot       (),
    .bank_lookup_busy       (bank_lookup_busy),
    .bank_lookup_abort      (bank_lookup_abort),
    .bank_body_word         (bank_body_word),
    .bank_body_syndrome     (bank_body_syndrome),
    .bank_body_parity       (bank_body_parity),
    .bank_scan_mark         (bank_scan_mark),
    .bank_scan_last         (bank_scan_last),
    .bank_key_corrected     (bank_key_corrected),
    .bank_key_uncorrectable (bank_key_uncorrectable),
    .bank_free_valid        (bank_free_valid),
    .bank_free_slot         (bank_free_slot),
    .bank_key_full          (bank_key_full),
    .bank_key_room          (bank_key_room),
    .bank_key_empty         (bank_key_empty)
  );

  // --------------------------------------------------------------------------
  // Bank key queues
  // --------------------------------------------------------------------------

  // Only the level of each key write queue is kept. The scan decides when a
  // bank writes a key, so a key may leave in any cycle the queue holds one.
  logic [COUNT_W-1:0] level [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic key_write;

    assign key_write         = key_drain[k] & (level[k] != '0);
    assign bank_key_full[k]  = level[k] == COUNT_W'(DEPTH);
    assign bank_key_room[k]  = level[k] < COUNT_W'(DEPTH - 1);
    assign bank_key_empty[k] = level[k] == '0;

    always_ff @(posedge clk) begin
      if (rst)
        level[k] <= '0;
      else if (bank_push_valid[k] && !key_write)
        level[k] <= level[k] + 1'b1;
      else if (!bank_push_valid[k] && key_write)
        level[k] <= level[k] - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (rst);
    if (alloc_write) begin
      assume (alloc_stage_free);
      assume (alloc_select != '0 && (alloc_select & (alloc_select - 1'b1)) == '0);
      assume (|(alloc_select & available));
    end
  end

  // --------------------------------------------------------------------------
  // Fence
  // --------------------------------------------------------------------------

  logic all_empty;
  logic past_rst;
  logic bare_keys_empty;

  assign all_empty = &bank_key_empty;

  // keys_empty as it would be registered with the spill term dropped
  always_ff @(posedge clk) begin
    past_rst        <= rst;
    bare_keys_empty <= all_empty & ~u_xbar.spilled_valid;
  end

  always_comb begin
    if (started && !rst)
      fence: assert (!(all_empty && !u_xbar.spilled_valid) || u_xbar.spill_clear);
  end

`ifndef FENCE_ONLY
  always_comb begin
    if (started && !rst && !past_rst)
      keys_empty_bare: assert (keys_empty == bare_keys_empty);
  end
`endif

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

`ifndef FENCE_ONLY
  always_comb begin
    if (started && !rst) begin
      for (int k = 0; k < BANKS; k++)
        assert (level[k] <= COUNT_W'(DEPTH));
      assert (u_xbar.spill_count <= (SPILL_W+1)'(KEY_SPILL));
      assert (SPILL_W'(u_xbar.spill_count) == SPILL_W'(u_xbar.spill_tail - u_xbar.spill_head));
      if (u_xbar.spill_count != '0) begin
        assert (u_xbar.head_bank < 4'(BANKS));
        assert (u_xbar.spill_head_entry == u_xbar.spill_entry[u_xbar.spill_head]);
      end
      for (int i = 0; i < KEY_SPILL; i++)
        if ((SPILL_W+1)'(SPILL_W'(i - u_xbar.spill_head)) < u_xbar.spill_count)
          assert (u_xbar.spill_entry[i][ENTRY_W-1 -: 4] < 4'(BANKS));
      if (u_xbar.stage_new)
        assert (u_xbar.stage_select != '0 && (u_xbar.stage_select & (u_xbar.stage_select - 1'b1)) == '0);
      assert ((u_xbar.push_direct & u_xbar.push_spilled) == '0);
      assert ((u_xbar.push_spilled & (u_xbar.push_spilled - 1'b1)) == '0);
      assert (u_xbar.spilled_valid == |u_xbar.push_spilled);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------

`ifdef REACH
  logic spill_used = 1'b0;

  always_ff @(posedge clk)
    spill_used <= spill_used | (started & ~rst & (u_xbar.spill_count != '0));

  always_comb begin
    if (started && !rst) begin
      spill_deep:   cover (u_xbar.spill_count >= (SPILL_W+1)'(4));
      drained:      cover (spill_used && all_empty && !u_xbar.spilled_valid && !u_xbar.stage_new);
      drained_new:  cover (spill_used && all_empty && !u_xbar.spilled_valid && u_xbar.stage_new);
    end
  end
`endif

endmodule
