// ============================================================================
// cfg_regs.sv : configuration registers, context access and read-back
// ============================================================================

module cfg_regs
  import pqi_pkg::*;
#(
  // The event inputs already carry the sum over all banks
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANKS = 12
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                clk,
  input  logic                rst,

  // Configuration packets
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic                cfg_write,
  input  logic [15:0]         cfg_address,
  input  logic [15:0]         cfg_tag,
  input  logic [63:0]         cfg_data,

  // Inbound queue contexts
  output logic                iq_ctx_req_valid,
  input  logic                iq_ctx_req_ready,
  output logic                iq_ctx_req_write,
  output logic [7:0]          iq_ctx_req_word,
  output logic [63:0]         iq_ctx_req_data,
  input  logic                iq_ctx_rsp_valid,
  input  logic [63:0]         iq_ctx_rsp_data,

  // Outbound queue contexts
  output logic                oq_ctx_req_valid,
  input  logic                oq_ctx_req_ready,
  output logic                oq_ctx_req_write,
  output logic [7:0]          oq_ctx_req_word,
  output logic [63:0]         oq_ctx_req_data,
  input  logic                oq_ctx_rsp_valid,
  input  logic [63:0]         oq_ctx_rsp_data,

  // Read-back descriptor
  output logic                rb_valid,
  input  logic                rb_ready,
  output logic [255:0]        rb_data,

  // Error injection
  output logic                ecc_key_arm,
  output logic [KEY_W-1:0]    ecc_key_mask,
  input  logic                ecc_key_done,
  output logic                ecc_body_arm,
  output logic [BODY_W-1:0]   ecc_body_mask,
  input  logic                ecc_body_done,

  // Events and status
  input  logic [4:0]          ecc_key_corrected,
  input  logic [4:0]          ecc_key_uncorrectable,
  input  logic                ecc_body_corrected,
  input  logic                ecc_body_uncorrectable,
  input  logic                tmf_active,
  input  logic [5:0]          tmf_occupancy,
  input  logic [TAG_W:0]      task_count,
  input  logic                unknown_iu,
  input  logic                axi_write_error,
  input  logic                read_error,
  input  logic                stray_completion
);

  typedef enum logic [1:0] {
    IDLE,
    CONTEXT_REQUEST,
    CONTEXT_WAIT,
    READ_BACK
  } state_t;

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic [4:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {12'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  state_t      state;
  logic        accept;
  logic        hit_context;
  logic        hit_outbound;
  logic        hit_status;
  logic        hit_inject;
  logic        hit_key_mask;
  logic        hit_body_low;
  logic        hit_body_high;
  logic        hit_ecc_counts;
  logic        hit_error_counts;
  logic        hit_task_count;
  logic        hit_id;
  logic        write_register;

  assign cfg_ready = state == IDLE;
  assign accept    = cfg_valid & cfg_ready;

  assign hit_context      = cfg_address[15:9] == 7'd0;
  assign hit_outbound     = cfg_address[8];
  assign hit_status       = cfg_address == CFG_STATUS;
  assign hit_inject       = cfg_address == CFG_ECC_INJECT;
  assign hit_key_mask     = cfg_address == CFG_ECC_KEY_MASK;
  assign hit_body_low     = cfg_address == CFG_ECC_BODY_MASK_L;
  assign hit_body_high    = cfg_address == CFG_ECC_BODY_MASK_H;
  assign hit_ecc_counts   = cfg_address == CFG_ECC_COUNTS;
  assign hit_error_counts = cfg_address == CFG_ERROR_COUNTS;
  assign hit_task_count   = cfg_address == CFG_TASK_COUNT;
  assign hit_id           = cfg_address == CFG_ID;

  assign write_register = accept & cfg_write & ~hit_context;

  // --------------------------------------------------------------------------
  // Operation sequence
  // --------------------------------------------------------------------------

  logic        op_write;
  logic        op_outbound;
  logic [15:0] op_address;
  logic [15:0] op_tag;
  logic [63:0] op_data;
  logic [63:0] read_data;
  logic [63:0] register_data;
  logic        request_ready;
  logic        response_valid;
  logic [63:0] response_data;

  assign request_ready  = op_outbound ? oq_ctx_req_ready : iq_ctx_req_ready;
  assign response_valid = op_outbound ? oq_ctx_rsp_valid : iq_ctx_rsp_valid;
  assign response_data  = op_outbound ? oq_ctx_rsp_data : iq_ctx_rsp_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (accept & hit_context)
            state <= CONTEXT_REQUEST;
          else if (accept & ~cfg_write)
            state <= READ_BACK;
        CONTEXT_REQUEST:
          if (request_ready)
            state <= op_write ? IDLE : CONTEXT_WAIT;
        CONTEXT_WAIT:
          if (response_valid)
            state <= READ_BACK;
        READ_BACK:
          if (rb_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op_write    <= cfg_write;
      op_outbound <= hit_outbound;
      op_address  <= cfg_address;
      op_tag      <= cfg_tag;
      op_data     <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      read_data <= register_data;
    else if (state == CONTEXT_WAIT)
      read_data <= response_data;
  end

  assign iq_ctx_req_valid = state == CONTEXT_REQUEST & ~op_outbound;
  assign iq_ctx_req_write = op_write;
  assign iq_ctx_req_word  = op_address[7:0];
  assign iq_ctx_req_data  = op_data;
  assign oq_ctx_req_valid = state == CONTEXT_REQUEST & op_outbound;
  assign oq_ctx_req_write = op_write;
  assign oq_ctx_req_word  = op_address[7:0];
  assign oq_ctx_req_data  = op_data;

  // Read-back descriptor
  assign rb_valid = state == READ_BACK;
  always_comb begin
    rb_data          = '0;
    rb_data[3:0]     = DESC_READ_BACK;
    rb_data[19:4]    = op_address;
    rb_data[35:20]   = op_tag;
    rb_data[127:64]  = read_data;
  end

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_key_arm  <= 1'b0;
      ecc_body_arm <= 1'b0;
    end else if (write_register & hit_inject) begin
      ecc_key_arm  <= cfg_data[0];
      ecc_body_arm <= cfg_data[1];
    end else begin
      if (ecc_key_done)
        ecc_key_arm <= 1'b0;
      if (ecc_body_done)
        ecc_body_arm <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_key_mask  <= '0;
      ecc_body_mask <= '0;
    end else begin
      if (write_register & hit_key_mask)
        ecc_key_mask <= cfg_data[KEY_W-1:0];
      if (write_register & hit_body_low)
        ecc_body_mask[63:0] <= cfg_data;
      if (write_register & hit_body_high)
        ecc_body_mask[127:64] <= cfg_data;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Events are registered first because they arrive from across the block
  logic [4:0]  key_corrected_event;
  logic [4:0]  key_uncorrectable_event;
  logic        body_corrected_event;
  logic        body_uncorrectable_event;
  logic        write_error_event;
  logic        unknown_event;
  logic        read_error_event;
  logic        stray_event;
  logic        clear_ecc;
  logic        clear_errors;
  logic [15:0] key_corrected_count;
  logic [15:0] key_uncorrectable_count;
  logic [15:0] body_corrected_count;
  logic [15:0] body_uncorrectable_count;
  logic [15:0] write_error_count;
  logic [15:0] unknown_count;
  logic [15:0] read_error_count;
  logic [15:0] stray_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_corrected_event      <= '0;
      key_uncorrectable_event  <= '0;
      body_corrected_event     <= 1'b0;
      body_uncorrectable_event <= 1'b0;
      write_error_event        <= 1'b0;
      unknown_event            <= 1'b0;
      read_error_event         <= 1'b0;
      stray_event              <= 1'b0;
    end else begin
      key_corrected_event      <= ecc_key_corrected;
      key_uncorrectable_event  <= ecc_key_uncorrectable;
      body_corrected_event     <= ecc_body_corrected;
      body_uncorrectable_event <= ecc_body_uncorrectable;
      write_error_event        <= axi_write_error;
      unknown_event            <= unknown_iu;
      read_error_event         <= read_error;
      stray_event              <= stray_completion;
    end
  end

  // A clear and an event in one cycle leave the count at the event
  assign clear_ecc    = write_register & hit_ecc_counts;
  assign clear_errors = write_register & hit_error_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_corrected_count      <= '0;
      key_uncorrectable_count  <= '0;
      body_corrected_count     <= '0;
      body_uncorrectable_count <= '0;
      write_error_count        <= '0;
      unknown_count            <= '0;
      read_error_count         <= '0;
      stray_count              <= '0;
    end else begin
      key_corrected_count      <= count_up(clear_ecc ? '0 : key_corrected_count,
                                           key_corrected_event);
      key_uncorrectable_count  <= count_up(clear_ecc ? '0 : key_uncorrectable_count,
                                           key_uncorrectable_event);
      body_corrected_count     <= count_up(clear_ecc ? '0 : body_corrected_count,
                                           {4'b0, body_corrected_event});
      body_uncorrectable_count <= count_up(clear_ecc ? '0 : body_uncorrectable_count,
                                           {4'b0, body_uncorrectable_event});
      write_error_count        <= count_up(clear_errors ? '0 : write_error_count,
                                           {4'b0, write_error_event});
      unknown_count            <= count_up(clear_errors ? '0 : unknown_count,
                                           {4'b0, unknown_event});
      read_error_count         <= count_up(clear_errors ? '0 : read_error_count,
                                           {4'b0, read_error_event});
      stray_count              <= count_up(clear_errors ? '0 : stray_count,
                                           {4'b0, stray_event});
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    register_data = '0;
    if (hit_status)
      register_data[6:0] = {tmf_occupancy, tmf_active};
    if (hit_inject)
      register_data[1:0] = {ecc_body_arm, ecc_key_arm};
    if (hit_key_mask)
      register_data[KEY_W-1:0] = ecc_key_mask;
    if (hit_body_low)
      register_data = ecc_body_mask[63:0];
    if (hit_body_high)
      register_data = ecc_body_mask[127:64];
    if (hit_ecc_counts)
      register_data = {body_uncorrectable_count, body_corrected_count,
                       key_uncorrectable_count, key_corrected_count};
    if (hit_error_counts)
      register_data = {stray_count, read_error_count, unknown_count, write_error_count};
    if (hit_task_count)
      register_data[TAG_W:0] = task_count;
    if (hit_id)
      register_data = ENGINE_ID;
  end

endmodule
