// ============================================================================
// bank_xbar.sv : distribution to the context banks and gather
// ============================================================================

module bank_xbar
  import pqi_pkg::*;
#(
  parameter int BANKS = 12
) (
  input  logic                          clk,
  input  logic                          rst,

  // Allocator
  input  logic                          alloc_write,
  input  logic [BANKS-1:0]              alloc_select,
  input  logic [SLOT_W-1:0]             alloc_slot,
  input  logic [KEY_W-1:0]              alloc_key,
  input  logic [BODY_W-1:0]             alloc_body,
  output logic                          alloc_stage_free,
  output logic [BANKS-1:0]              available,
  output logic [BANKS-1:0][SLOT_W-1:0]  free_slot,
  output logic                          keys_empty,
  output logic                          commit_valid,

  // Completion lookup from the poster's pin register
  input  logic                          cpl_lookup_valid,
  input  logic [TAG_W-1:0]              cpl_lookup_tag,
  input  logic                          cpl_lookup_committed,
  output logic                          cpl_body_valid,
  output logic [BODY_DATA_W-1:0]        cpl_body_data,
  output logic                          cpl_body_uncorrectable,
  output logic                          cpl_body_abort,
  output logic                          cpl_body_busy,
  output logic                          ecc_body_corrected,
  output logic                          ecc_body_uncorrectable,

  // Scan control
  output logic                          scan_done,
  output logic [4:0]                    scan_marks,
  output logic                          abort_commit_valid,
  output logic                          abort_commit_committed,
  output logic [4:0]                    ecc_key_corrected,
  output logic [4:0]                    ecc_key_uncorrectable,

  // Banks
  output logic [BANKS-1:0]              bank_alloc_new,
  output logic [BANKS-1:0]              bank_alloc_write,
  output logic [SLOT_W-1:0]             bank_alloc_slot,
  output logic [BODY_W-1:0]             bank_alloc_body,
  output logic [BANKS-1:0]              bank_push_valid,
  output logic [SLOT_W-1:0]             bank_push_slot,
  output logic [KEY_W-1:0]              bank_push_key,
  output logic [BANKS-1:0]              bank_lookup_hit,
  output logic [SLOT_W-1:0]             bank_lookup_slot,
  input  logic [BANKS-1:0]              bank_lookup_busy,
  input  logic [BANKS-1:0]              bank_lookup_abort,
  input  logic [BANKS-1:0][BODY_DATA_W-1:0] bank_body_word,
  input  logic [BANKS-1:0][BODY_HAMMING_W-1:0] bank_body_syndrome,
  input  logic [BANKS-1:0]              bank_body_parity,
  input  logic [BANKS-1:0]              bank_scan_mark,
  input  logic [BANKS-1:0]              bank_scan_last,
  input  logic [BANKS-1:0]              bank_key_corrected,
  input  logic [BANKS-1:0]              bank_key_uncorrectable,
  input  logic [BANKS-1:0]              bank_free_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]  bank_free_slot,
  input  logic [BANKS-1:0]              bank_key_full,
  input  logic [BANKS-1:0]              bank_key_room,
  input  logic [BANKS-1:0]              bank_key_empty
);

  localparam int SPILL_W = $clog2(KEY_SPILL);
  localparam int ENTRY_W = 4 + SLOT_W + KEY_W;

  logic                      stage_valid;
  logic                      stage_new;
  logic [BANKS-1:0]          stage_select;
  logic                      stage_blocked;
  logic [KEY_W-1:0]          stage_key;
  logic [3:0]                stage_bank;

  logic [BANKS-1:0]          push_direct;
  logic [BANKS-1:0]          push_spilled;
  logic                      spilled_valid;
  logic [BANKS-1:0]          bank_room;
  logic                      spill_clear;
  logic                      spill_write;
  logic                      spill_read;
  logic [ENTRY_W-1:0]        spill_entry [KEY_SPILL];
  logic [SPILL_W-1:0]        spill_head;
  logic [SPILL_W-1:0]        spill_tail;
  logic [SPILL_W-1:0]        spill_head_following;
  logic [SPILL_W:0]          spill_count;
  logic [ENTRY_W-1:0]        spill_head_entry;
  logic [3:0]                head_bank;
  logic                      head_room;

  logic                      lookup1_valid;
  logic                      lookup1_committed;
  logic [BANKS-1:0]          lookup1_select;
  logic                      lookup2_valid;
  logic                      lookup2_committed;
  logic                      lookup2_busy;
  logic                      lookup2_abort;
  logic [BANKS-1:0]          lookup2_select;

  logic [BODY_DATA_W-1:0]    body_word;
  logic [BODY_DATA_W-1:0]    body_data;
  logic [BODY_HAMMING_W-1:0] body_syndrome;
  logic                      body_parity;
  logic [BODY_DATA_W-1:0]    body_flip;
  logic                      body_double;

  logic [4:0]                mark_sum;
  logic [4:0]                corrected_sum;
  logic [4:0]                uncorrectable_sum;

  // --------------------------------------------------------------------------
  // Allocation stage
  // --------------------------------------------------------------------------

  // Busy set and key take the first cycle of the stage. The body write
  // yields the port to a completion read and holds the stage meanwhile.
  assign stage_blocked = |(stage_select & bank_lookup_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_new   <= 1'b0;
    end else begin
      stage_valid <= alloc_write | (stage_valid & stage_blocked);
      stage_new   <= alloc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_write) begin
      stage_select    <= alloc_select;
      bank_alloc_slot <= alloc_slot;
      stage_key       <= alloc_key;
      bank_alloc_body <= alloc_body;
    end
  end

  assign alloc_stage_free = ~stage_valid;
  assign bank_alloc_new   = stage_select & {BANKS{stage_new}};
  assign bank_alloc_write = stage_select & {BANKS{stage_valid}};

  // --------------------------------------------------------------------------
  // Key write spill
  // --------------------------------------------------------------------------

  // A key goes straight to its bank's queue while the spill is empty and
  // the queue has room, and into the spill otherwise. The spill drains in
  // order, so the keys of one slot are written in the order of allocation.
  // A bank whose queue is full stays open to the allocator, because the scan
  // may hold its key port until the scan ends.
  assign bank_room   = ~bank_key_full & (bank_key_room | ~(push_direct | push_spilled));
  assign spill_write = stage_new & ~(|push_direct);
  assign spill_clear = (spill_count == '0) & ~spill_write;
  assign head_bank   = spill_head_entry[ENTRY_W-1 -: 4];
  assign spill_read  = (spill_count != '0) & head_room;

  always_comb begin
    stage_bank = '0;
    head_room  = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      stage_bank = stage_bank | ({4{stage_select[k]}} & 4'(k));
      head_room  = head_room | (bank_room[k] & (head_bank == 4'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_direct   <= '0;
      push_spilled  <= '0;
      spilled_valid <= 1'b0;
    end else begin
      push_direct   <= alloc_select & bank_room & {BANKS{alloc_write & spill_clear}};
      spilled_valid <= spill_read;
      for (int k = 0; k < BANKS; k++)
        push_spilled[k] <= spill_read & (head_bank == 4'(k));
    end
  end

  // The bank bus is driven from registers only. A direct push and a spill
  // read never meet, because a direct push needs an empty spill.
  always_ff @(posedge clk) begin
    if (alloc_write & spill_clear) begin
      bank_push_slot <= alloc_slot;
      bank_push_key  <= alloc_key;
    end else if (spill_read) begin
      bank_push_slot <= spill_head_entry[KEY_W +: SLOT_W];
      bank_push_key  <= spill_head_entry[KEY_W-1:0];
    end
  end

  assign bank_push_valid = push_direct | push_spilled;

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_head  <= '0;
      spill_tail  <= '0;
      spill_count <= '0;
    end else begin
      if (spill_write)
        spill_tail <= spill_tail + 1'b1;
      if (spill_read)
        spill_head <= spill_head_following;
      if (spill_write && !spill_read)
        spill_count <= spill_count + 1'b1;
      else if (!spill_write && spill_read)
        spill_count <= spill_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_write)
      spill_entry[spill_tail] <= {stage_bank, bank_alloc_slot, stage_key};
  end

  // The head entry is a register of its own. The entry after it is selected
  // ahead, so that the late read decision is only its load enable.
  assign spill_head_following = spill_head + 1'b1;

  always_ff @(posedge clk) begin
    if (spill_read) begin
      if (spill_write & (spill_tail == spill_head_following))
        spill_head_entry <= {stage_bank, bank_alloc_slot, stage_key};
      else
        spill_head_entry <= spill_entry[spill_head_following];
    end else if (spill_write & (spill_count == '0)) begin
      spill_head_entry <= {stage_bank, bank_alloc_slot, stage_key};
    end
  end

  // Bank status
  // An allocation reaches the spill up to two cycles after the count below
  // is registered, so two entries are kept back.
  always_ff @(posedge clk) begin
    if (rst) begin
      available  <= '0;
      keys_empty <= 1'b0;
    end else begin
      available  <= bank_free_valid & {BANKS{spill_count < (SPILL_W+1)'(KEY_SPILL - 1)}};
      keys_empty <= (&bank_key_empty) & spill_clear & ~spilled_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= bank_free_slot;
  end

  // --------------------------------------------------------------------------
  // Completion lookup
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < BANKS; k++)
      bank_lookup_hit[k] = cpl_lookup_valid & (cpl_lookup_tag[TAG_W-1:SLOT_W] == 4'(k));
  end

  assign bank_lookup_slot = cpl_lookup_tag[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup1_valid <= 1'b0;
      lookup2_valid <= 1'b0;
    end else begin
      lookup1_valid <= cpl_lookup_valid;
      lookup2_valid <= lookup1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup1_select    <= bank_lookup_hit;
    lookup1_committed <= cpl_lookup_committed;
    lookup2_select    <= lookup1_select;
    lookup2_committed <= lookup1_committed;
    lookup2_busy      <= |bank_lookup_busy;
    lookup2_abort     <= |bank_lookup_abort;
  end

  assign commit_valid           = lookup2_valid & lookup2_busy;
  assign abort_commit_valid     = lookup2_valid & lookup2_abort;
  assign abort_commit_committed = lookup2_committed;

  // --------------------------------------------------------------------------
  // Body gather and correction
  // --------------------------------------------------------------------------

  always_comb begin
    body_word     = '0;
    body_syndrome = '0;
    body_parity   = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      body_word     = body_word | (bank_body_word[k] & {BODY_DATA_W{lookup2_select[k]}});
      body_syndrome = body_syndrome | (bank_body_syndrome[k] & {BODY_HAMMING_W{lookup2_select[k]}});
      body_parity   = body_parity | (bank_body_parity[k] & lookup2_select[k]);
    end
  end

  assign body_data = body_word;

  // Every non-zero syndrome names a position of the 128-bit word, so an odd
  // overall parity is always a single error.
  always_comb begin
    for (int i = 0; i < BODY_DATA_W; i++) begin
      logic [BODY_HAMMING_W-1:0] column;
      for (int j = 0; j < BODY_HAMMING_W; j++)
        column[j] = BODY_CHECK_MASK[j][i];
      body_flip[i] = body_parity & (body_syndrome == column);
    end
  end

  assign body_double = ~body_parity & (|body_syndrome);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_body_valid         <= 1'b0;
      ecc_body_corrected     <= 1'b0;
      ecc_body_uncorrectable <= 1'b0;
    end else begin
      cpl_body_valid         <= lookup2_valid;
      ecc_body_corrected     <= lookup2_valid & lookup2_busy & body_parity;
      ecc_body_uncorrectable <= lookup2_valid & lookup2_busy & body_double;
    end
  end

  always_ff @(posedge clk) begin
    cpl_body_data          <= body_data ^ body_flip;
    cpl_body_uncorrectable <= body_double;
    cpl_body_abort         <= lookup2_abort;
    cpl_body_busy          <= lookup2_busy;
  end

  // --------------------------------------------------------------------------
  // Scan control
  // --------------------------------------------------------------------------


  // Counts over all banks
  always_comb begin
    mark_sum          = '0;
    corrected_sum     = '0;
    uncorrectable_sum = '0;
    for (int k = 0; k < BANKS; k++) begin
      mark_sum          = mark_sum + 5'(bank_scan_mark[k]);
      corrected_sum     = corrected_sum + 5'(bank_key_corrected[k]);
      uncorrectable_sum = uncorrectable_sum + 5'(bank_key_uncorrectable[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_marks            <= '0;
      scan_done             <= 1'b0;
      ecc_key_corrected     <= '0;
      ecc_key_uncorrectable <= '0;
    end else begin
      scan_marks            <= mark_sum;
      scan_done             <= |bank_scan_last;
      ecc_key_corrected     <= corrected_sum;
      ecc_key_uncorrectable <= uncorrectable_sum;
    end
  end

endmodule
