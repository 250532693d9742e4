// ============================================================================
// ctx_alloc.sv : bank choice, context encoding, command descriptors
// ============================================================================

module ctx_alloc
  import pqi_pkg::*;
#(
  parameter int BANKS = 12
) (
  input  logic                        clk,
  input  logic                        rst,

  // Command from the parser
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [QUEUE_W-1:0]          cmd_queue,
  input  logic [REQUEST_W-1:0]        cmd_request_id,
  input  logic [LUN_W-1:0]            cmd_lun,
  input  logic [1:0]                  cmd_direction,
  input  logic [31:0]                 cmd_length,
  input  logic [63:0]                 cmd_sgl_address,
  input  logic [127:0]                cmd_cdb,

  // Allocation to the crossbar, taken at the edge
  output logic                        alloc_write,
  output logic [BANKS-1:0]            alloc_select,
  output logic [SLOT_W-1:0]           alloc_slot,
  output logic [KEY_W-1:0]            alloc_key,
  output logic [BODY_W-1:0]           alloc_body,
  input  logic                        alloc_stage_free,

  // Bank status from the crossbar
  input  logic [BANKS-1:0]            bank_available,
  input  logic [BANKS-1:0][SLOT_W-1:0] bank_free_slot,
  input  logic                        key_queues_empty,
  input  logic                        commit_valid,

  // Command descriptor
  output logic                        cmd_desc_valid,
  input  logic                        cmd_desc_ready,
  output logic [255:0]                cmd_desc_data,

  // Fence status
  output logic                        alloc_idle,

  // Error injection
  input  logic                        ecc_key_arm,
  input  logic [KEY_W-1:0]            ecc_key_mask,
  output logic                        ecc_key_done,
  input  logic                        ecc_body_arm,
  input  logic [BODY_W-1:0]           ecc_body_mask,
  output logic                        ecc_body_done,

  output logic [TAG_W:0]              task_count
);

  logic [BANKS-1:0]        hold_first;
  logic [BANKS-1:0]        hold_second;
  logic [BANKS-1:0]        hold_third;
  logic [BANKS-1:0]        usable;
  logic [BANKS-1:0]        above_last;
  logic [BANKS-1:0]        grant_high;
  logic [BANKS-1:0]        grant_low;
  logic [BANKS-1:0]        grant;
  logic [3:0]              grant_bank;
  logic [SLOT_W-1:0]       grant_slot;
  logic                    fire;
  logic [1:0]              fire_history;

  logic [KEY_DATA_W-1:0]   key_data;
  logic [KEY_HAMMING_W-1:0] key_hamming;
  logic [BODY_DATA_W-1:0]  body_data;
  logic [BODY_HAMMING_W-1:0] body_hamming;
  logic [KEY_W-1:0]        key_word;
  logic [BODY_W-1:0]       body_word;

  logic                    desc_valid_next;

  // --------------------------------------------------------------------------
  // Bank choice
  // --------------------------------------------------------------------------

  // A bank stays out of the choice for three cycles after it is chosen,
  // until its registered free slot and key queue level have caught up with
  // the allocation. This keeps one slot from going to two commands.
  assign usable = bank_available & ~hold_first & ~hold_second & ~hold_third;

  always_comb begin
    grant_high = '0;
    grant_low  = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (usable[k] && above_last[k]) begin
        grant_high    = '0;
        grant_high[k] = 1'b1;
      end
      if (usable[k]) begin
        grant_low    = '0;
        grant_low[k] = 1'b1;
      end
    end
  end

  assign grant = (|grant_high) ? grant_high : grant_low;

  always_comb begin
    grant_bank = '0;
    grant_slot = '0;
    for (int k = 0; k < BANKS; k++) begin
      grant_bank = grant_bank | ({4{grant[k]}} & 4'(k));
      grant_slot = grant_slot | ({SLOT_W{grant[k]}} & bank_free_slot[k]);
    end
  end

  assign cmd_ready = alloc_stage_free & ~cmd_desc_valid & (|usable);
  assign fire      = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_first  <= '0;
      hold_second <= '0;
      hold_third  <= '0;
      above_last  <= '0;
    end else begin
      hold_first  <= fire ? grant : '0;
      hold_second <= hold_first;
      hold_third  <= hold_second;
      if (fire)
        above_last <= ~((grant << 1) - BANKS'(1));
    end
  end

  // --------------------------------------------------------------------------
  // Key and body words
  // --------------------------------------------------------------------------

  assign key_data = {cmd_lun, cmd_request_id, cmd_queue};

  assign body_data = {cmd_direction, cmd_queue, cmd_request_id, cmd_sgl_address, cmd_length};

  always_comb begin
    for (int j = 0; j < KEY_HAMMING_W; j++)
      key_hamming[j] = ^(key_data & KEY_CHECK_MASK[j]);
    for (int j = 0; j < BODY_HAMMING_W; j++)
      body_hamming[j] = ^(body_data & BODY_CHECK_MASK[j]);
  end

  assign key_word  = {^{key_hamming, key_data}, key_hamming, key_data};
  assign body_word = {^{body_hamming, body_data}, body_hamming, body_data};

  // Injection flips bits after the check bits are computed
  assign alloc_key  = key_word ^ (ecc_key_mask & {KEY_W{ecc_key_arm}});
  assign alloc_body = body_word ^ (ecc_body_mask & {BODY_W{ecc_body_arm}});

  assign ecc_key_done  = fire & ecc_key_arm;
  assign ecc_body_done = fire & ecc_body_arm;

  assign alloc_write  = fire;
  assign alloc_select = grant;
  assign alloc_slot   = grant_slot;

  // --------------------------------------------------------------------------
  // Command descriptor
  // --------------------------------------------------------------------------

  assign desc_valid_next = fire | (cmd_desc_valid & ~cmd_desc_ready);

  always_ff @(posedge clk) begin
    if (rst)
      cmd_desc_valid <= 1'b0;
    else
      cmd_desc_valid <= desc_valid_next;
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      cmd_desc_data[3:0]     <= DESC_COMMAND;
      cmd_desc_data[15:4]    <= {grant_bank, grant_slot};
      cmd_desc_data[20:16]   <= cmd_lun;
      cmd_desc_data[22:21]   <= cmd_direction;
      cmd_desc_data[31:23]   <= '0;
      cmd_desc_data[63:32]   <= cmd_length;
      cmd_desc_data[127:64]  <= cmd_sgl_address;
      cmd_desc_data[255:128] <= cmd_cdb;
    end
  end

  // --------------------------------------------------------------------------
  // Idle and task count
  // --------------------------------------------------------------------------

  // The key queue status reaches this unit two cycles after a bank takes a
  // key, so the last three allocations are tracked here.
  always_ff @(posedge clk) begin
    if (rst) begin
      fire_history <= '0;
      alloc_idle   <= 1'b0;
    end else begin
      fire_history <= {fire_history[0], fire};
      alloc_idle   <= ~fire & ~(|fire_history) & ~desc_valid_next & alloc_stage_free & key_queues_empty;
    end
  end

  // Both counts are made ahead of fire, which comes late from the bank
  // choice, and kept apart: built as one sum under fire's choice they made
  // a ripple of full adders behind it.
  (* keep *) logic [TAG_W:0] task_count_up;
  (* keep *) logic [TAG_W:0] task_count_down;

  assign task_count_up   = task_count + 1'b1;
  assign task_count_down = task_count - 1'b1;

  always_ff @(posedge clk) begin
    if (rst)
      task_count <= '0;
    else if (fire != commit_valid)
      task_count <= fire ? task_count_up : task_count_down;
  end

endmodule
