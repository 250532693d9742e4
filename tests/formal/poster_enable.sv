// ============================================================================
// poster_enable.sv : restart rules at the room's inputs in the poster
// ============================================================================

module poster_enable
  import pqi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ftl_cpl_valid,
  output logic                   ftl_cpl_ready,
  input  logic [127:0]           ftl_cpl_data,
  output logic                   cpl_lookup_valid,
  output logic [TAG_W-1:0]       cpl_lookup_tag,
  output logic                   cpl_lookup_committed,
  input  logic                   cpl_body_valid,
  input  logic [BODY_DATA_W-1:0] cpl_body_data,
  input  logic                   cpl_body_uncorrectable,
  input  logic                   cpl_body_abort,
  input  logic                   cpl_body_busy,
  output logic                   cfg_valid,
  input  logic                   cfg_ready,
  output logic                   cfg_write,
  output logic [15:0]            cfg_address,
  output logic [15:0]            cfg_tag,
  output logic [63:0]            cfg_data,
  input  logic                   ctx_req_valid,
  output logic                   ctx_req_ready,
  input  logic                   ctx_req_write,
  input  logic [7:0]             ctx_req_word,
  input  logic [63:0]            ctx_req_data,
  output logic                   ctx_rsp_valid,
  output logic [63:0]            ctx_rsp_data,
  input  logic                   oq_db_valid,
  input  logic [QUEUE_W-1:0]     oq_db_queue,
  input  logic [INDEX_W-1:0]     oq_db_index,
  output logic [QUEUES-1:0]      oq_room,
  input  logic                   admit_valid,
  input  logic [QUEUE_W-1:0]     admit_queue,
  input  logic                   iu_drop_valid,
  input  logic [QUEUE_W-1:0]     iu_drop_queue,
  input  logic                   tmf_resp_valid,
  output logic                   tmf_resp_ready,
  input  logic [QUEUE_W-1:0]     tmf_resp_queue,
  input  logic [REQUEST_W-1:0]   tmf_resp_request_id,
  input  logic [7:0]             tmf_resp_function,
  input  logic [11:0]            tmf_resp_aborted,
  input  logic [11:0]            tmf_resp_committed,
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [63:0]            wr_address,
  output logic [7:0]             wr_len,
  output logic                   wd_valid,
  input  logic                   wd_ready,
  output logic [255:0]           wd_data,
  output logic [31:0]            wd_strb,
  output logic                   wd_last,
  output logic                   wr_track,
  output logic [QUEUE_W+23:0]    wr_user,
  input  logic                   b_valid,
  input  logic [QUEUE_W+23:0]    b_user,
  output logic                   irq_valid,
  input  logic                   irq_ready,
  output logic [QUEUE_W-1:0]     irq_vector,
  output logic                   stray_completion
);

  resp_poster u_poster (.*);

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  logic              started = 1'b0;
  logic              past_rst;
  logic [QUEUES-1:0] past_enable;
  logic [QUEUES-1:0] past_select;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    past_rst    <= u_poster.u_room.rst;
    past_enable <= u_poster.u_room.enable;
    past_select <= u_poster.u_room.clear_select;
  end

  // --------------------------------------------------------------------------
  // Restart rules
  // --------------------------------------------------------------------------

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (u_poster.u_room.clear_select ==
              (u_poster.u_room.clear_valid ? QUEUES'(1) << u_poster.u_room.clear_queue
                                           : QUEUES'(0)));
      if (past_rst)
        assert (u_poster.u_room.enable == '0);
      else
        assert (((u_poster.u_room.enable ^ past_enable) & ~past_select) == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  always_comb begin
    if (started && !past_rst)
      cover ((u_poster.u_room.enable & ~past_enable) != '0);
  end

endmodule
