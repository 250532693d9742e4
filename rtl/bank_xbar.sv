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
  output logic [KEY_W-1:0]              bank_alloc_key,
  output logic [BODY_W-1:0]             bank_alloc_body,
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
  input  logic [BANKS-1:0]              bank_key_empty
);

  logic                      stage_valid;
  logic                      stage_new;
  logic [BANKS-1:0]          stage_select;
  logic                      stage_blocked;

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
      bank_alloc_key  <= alloc_key;
      bank_alloc_body <= alloc_body;
    end
  end

  assign alloc_stage_free = ~stage_valid;
  assign bank_alloc_new   = stage_select & {BANKS{stage_new}};
  assign bank_alloc_write = stage_select & {BANKS{stage_valid}};

  // Bank status
  always_ff @(posedge clk) begin
    if (rst) begin
      available  <= '0;
      keys_empty <= 1'b0;
    end else begin
      available  <= bank_free_valid & ~bank_key_full;
      keys_empty <= &bank_key_empty;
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
