// ============================================================================
// pqi_engine.sv : PQI engine top level
// ============================================================================

module pqi_engine
  import pqi_pkg::*;
#(
  parameter int BANKS = 6
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pcie_clk,
  input  logic         pcie_rst_n,

  // Scan, joined to the chains by the layout flow
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // AXI4 write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,

  // AXI4 write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI4 write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,

  // AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Doorbells, pcie_clk
  input  logic         sb_db_valid,
  output logic         sb_db_ready,
  input  logic         sb_db_outbound,
  input  logic [5:0]   sb_db_queue,
  input  logic [11:0]  sb_db_index,

  // Interrupts, pcie_clk
  output logic         sb_irq_valid,
  input  logic         sb_irq_ready,
  output logic [5:0]   sb_irq_vector,

  // FTL descriptor link
  output logic         ftl_desc_valid,
  input  logic         ftl_desc_ready,
  output logic [255:0] ftl_desc_data,

  // FTL completion link
  input  logic         ftl_cpl_valid,
  output logic         ftl_cpl_ready,
  input  logic [127:0] ftl_cpl_data,

  // Buffer manager pass-through
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_enable,
  input  logic [15:0]  pt_in_control,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_enable,
  output logic [15:0]  pt_out_control
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each reset is synchronised into both domains. The crossing FIFOs are
  // held in reset by either, so a reset of one domain flushes both sides.
  logic rst_clk;
  logic rst_pcie_in_clk;
  logic rst_pcie;
  logic rst_clk_in_pcie;

  reset_sync u_rst_clk (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst_clk)
  );

  reset_sync u_rst_pcie_in_clk (
    .clk     (clk),
    .rst_n   (pcie_rst_n),
    .rst     (rst_pcie_in_clk)
  );

  reset_sync u_rst_pcie (
    .clk     (pcie_clk),
    .rst_n   (pcie_rst_n),
    .rst     (rst_pcie)
  );

  reset_sync u_rst_clk_in_pcie (
    .clk     (pcie_clk),
    .rst_n   (rst_n),
    .rst     (rst_clk_in_pcie)
  );

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // Doorbells and interrupts, clk side
  logic                 iq_db_valid;
  logic [QUEUE_W-1:0]   iq_db_queue;
  logic [INDEX_W-1:0]   iq_db_index;
  logic                 oq_db_valid;
  logic [QUEUE_W-1:0]   oq_db_queue;
  logic [INDEX_W-1:0]   oq_db_index;
  logic                 irq_valid;
  logic                 irq_ready;
  logic [QUEUE_W-1:0]   irq_vector;

  // Read channel between fetch and the AXI master
  logic                 rd_req_valid;
  logic                 rd_req_ready;
  logic [63:0]          rd_req_address;
  logic [7:0]           rd_req_len;
  logic                 rd_data_valid;
  logic [255:0]         rd_data;
  logic                 rd_data_error;
  logic                 rd_data_last;

  // Write requests: fetch (CI write-back) and poster (responses, PI write-back)
  logic                 fetch_wr_valid;
  logic                 fetch_wr_ready;
  logic [63:0]          fetch_wr_address;
  logic [7:0]           fetch_wr_len;
  logic                 fetch_wd_valid;
  logic                 fetch_wd_ready;
  logic [255:0]         fetch_wd_data;
  logic [31:0]          fetch_wd_strb;
  logic                 fetch_wd_last;
  logic                 post_wr_valid;
  logic                 post_wr_ready;
  logic [63:0]          post_wr_address;
  logic [7:0]           post_wr_len;
  logic                 post_wd_valid;
  logic                 post_wd_ready;
  logic [255:0]         post_wd_data;
  logic [31:0]          post_wd_strb;
  logic                 post_wd_last;
  logic                 post_wr_track;
  logic [QUEUE_W+23:0]  post_wr_user;
  logic                 post_b_valid;
  logic [QUEUE_W+23:0]  post_b_user;
  logic                 axi_write_error;

  // Fetch to staging
  logic                 stage_wr_valid;
  logic [7:0]           stage_wr_row;
  logic [255:0]         stage_wr_data;
  logic                 stage_rd_valid;
  logic                 stage_rd_ready;
  logic [7:0]           stage_rd_row;
  logic                 stage_rd_data_valid;
  logic [255:0]         stage_rd_data;

  // Fetch to parser: one IU in staging
  logic                 iu_valid;
  logic                 iu_ready;
  logic [7:0]           iu_row;
  logic [QUEUE_W-1:0]   iu_queue;
  logic                 iu_error;

  // Parser to allocator and TMF engine
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [QUEUE_W-1:0]   cmd_queue;
  logic [REQUEST_W-1:0] cmd_request_id;
  logic [LUN_W-1:0]     cmd_lun;
  logic [1:0]           cmd_direction;
  logic [31:0]          cmd_length;
  logic [63:0]          cmd_sgl_address;
  logic [127:0]         cmd_cdb;
  logic                 tmf_valid;
  logic                 tmf_ready;
  logic [QUEUE_W-1:0]   tmf_queue;
  logic [REQUEST_W-1:0] tmf_request_id;
  logic [LUN_W-1:0]     tmf_lun;
  logic [7:0]           tmf_function;
  logic [REQUEST_W-1:0] tmf_target_id;
  logic                 unknown_iu;
  logic                 iu_drop_valid;
  logic [QUEUE_W-1:0]   iu_drop_queue;

  // TMF fence and inbound queue release
  logic                 fence;
  logic                 alloc_idle;
  logic                 tmf_release_valid;
  logic [QUEUE_W-1:0]   tmf_release_queue;

  // Outbound admission
  logic [QUEUES-1:0]    oq_room;
  logic                 admit_valid;
  logic [QUEUE_W-1:0]   admit_queue;

  // Completion lookup, poster to banks, and body return
  logic                 cpl_lookup_valid;
  logic [TAG_W-1:0]     cpl_lookup_tag;
  logic                 cpl_lookup_committed;
  logic                 cpl_body_valid;
  logic [BODY_DATA_W-1:0] cpl_body_data;
  logic                 cpl_body_uncorrectable;
  logic                 cpl_body_abort;
  logic                 cpl_body_busy;

  // Scan control, TMF engine to banks
  logic                 scan_start;
  logic [QUEUE_W-1:0]   scan_queue;
  logic [REQUEST_W-1:0] scan_request_id;
  logic [LUN_W-1:0]     scan_lun;
  logic                 scan_use_queue;
  logic                 scan_use_request;
  logic                 scan_done;
  logic [4:0]           scan_marks;
  logic                 abort_commit_valid;
  logic                 abort_commit_committed;

  // TMF response request
  logic                 tmf_resp_valid;
  logic                 tmf_resp_ready;
  logic [QUEUE_W-1:0]   tmf_resp_queue;
  logic [REQUEST_W-1:0] tmf_resp_request_id;
  logic [7:0]           tmf_resp_function;
  logic [11:0]          tmf_resp_aborted;
  logic [11:0]          tmf_resp_committed;

  // Descriptor sources
  logic                 cmd_desc_valid;
  logic                 cmd_desc_ready;
  logic [255:0]         cmd_desc_data;
  logic                 abort_desc_valid;
  logic                 abort_desc_ready;
  logic [255:0]         abort_desc_data;
  logic                 rb_desc_valid;
  logic                 rb_desc_ready;
  logic [255:0]         rb_desc_data;

  // Configuration requests from the completion link
  logic                 cfg_valid;
  logic                 cfg_ready;
  logic                 cfg_write;
  logic [15:0]          cfg_address;
  logic [15:0]          cfg_tag;
  logic [63:0]          cfg_data;

  // Queue context access, configuration to the context SRAM owners
  logic                 iq_ctx_req_valid;
  logic                 iq_ctx_req_ready;
  logic                 iq_ctx_req_write;
  logic [7:0]           iq_ctx_req_word;
  logic [63:0]          iq_ctx_req_data;
  logic                 iq_ctx_rsp_valid;
  logic [63:0]          iq_ctx_rsp_data;
  logic                 oq_ctx_req_valid;
  logic                 oq_ctx_req_ready;
  logic                 oq_ctx_req_write;
  logic [7:0]           oq_ctx_req_word;
  logic [63:0]          oq_ctx_req_data;
  logic                 oq_ctx_rsp_valid;
  logic [63:0]          oq_ctx_rsp_data;

  // ECC injection and events
  logic                 ecc_key_arm;
  logic [KEY_W-1:0]     ecc_key_mask;
  logic                 ecc_key_done;
  logic                 ecc_body_arm;
  logic [BODY_W-1:0]    ecc_body_mask;
  logic                 ecc_body_done;
  logic [4:0]           ecc_key_corrected;
  logic [4:0]           ecc_key_uncorrectable;
  logic                 ecc_body_corrected;
  logic                 ecc_body_uncorrectable;

  // Status
  logic                 tmf_active;
  logic [5:0]           tmf_occupancy;
  logic [TAG_W:0]       task_count;
  logic                 stray_completion;

  // --------------------------------------------------------------------------
  // Sideband crossing
  // --------------------------------------------------------------------------

  sideband_cdc u_sideband_cdc (
    .clk               (clk),
    .rst_clk           (rst_clk),
    .rst_pcie_in_clk   (rst_pcie_in_clk),
    .pcie_clk          (pcie_clk),
    .rst_pcie          (rst_pcie),
    .rst_clk_in_pcie   (rst_clk_in_pcie),
    .sb_db_valid       (sb_db_valid),
    .sb_db_ready       (sb_db_ready),
    .sb_db_outbound    (sb_db_outbound),
    .sb_db_queue       (sb_db_queue),
    .sb_db_index       (sb_db_index),
    .sb_irq_valid      (sb_irq_valid),
    .sb_irq_ready      (sb_irq_ready),
    .sb_irq_vector     (sb_irq_vector),
    .iq_db_valid       (iq_db_valid),
    .iq_db_queue       (iq_db_queue),
    .iq_db_index       (iq_db_index),
    .oq_db_valid       (oq_db_valid),
    .oq_db_queue       (oq_db_queue),
    .oq_db_index       (oq_db_index),
    .irq_valid         (irq_valid),
    .irq_ready         (irq_ready),
    .irq_vector        (irq_vector)
  );

  // --------------------------------------------------------------------------
  // Inbound path
  // --------------------------------------------------------------------------

  queue_fetch u_queue_fetch (
    .clk               (clk),
    .rst               (rst_clk),
    .iq_db_valid       (iq_db_valid),
    .iq_db_queue       (iq_db_queue),
    .iq_db_index       (iq_db_index),
    .ctx_req_valid     (iq_ctx_req_valid),
    .ctx_req_ready     (iq_ctx_req_ready),
    .ctx_req_write     (iq_ctx_req_write),
    .ctx_req_word      (iq_ctx_req_word),
    .ctx_req_data      (iq_ctx_req_data),
    .ctx_rsp_valid     (iq_ctx_rsp_valid),
    .ctx_rsp_data      (iq_ctx_rsp_data),
    .oq_room           (oq_room),
    .admit_valid       (admit_valid),
    .admit_queue       (admit_queue),
    .tmf_release_valid (tmf_release_valid),
    .tmf_release_queue (tmf_release_queue),
    .rd_req_valid      (rd_req_valid),
    .rd_req_ready      (rd_req_ready),
    .rd_req_address    (rd_req_address),
    .rd_req_len        (rd_req_len),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .rd_data_error     (rd_data_error),
    .rd_data_last      (rd_data_last),
    .wr_valid          (fetch_wr_valid),
    .wr_ready          (fetch_wr_ready),
    .wr_address        (fetch_wr_address),
    .wr_len            (fetch_wr_len),
    .wd_valid          (fetch_wd_valid),
    .wd_ready          (fetch_wd_ready),
    .wd_data           (fetch_wd_data),
    .wd_strb           (fetch_wd_strb),
    .wd_last           (fetch_wd_last),
    .stage_wr_valid    (stage_wr_valid),
    .stage_wr_row      (stage_wr_row),
    .stage_wr_data     (stage_wr_data),
    .iu_valid          (iu_valid),
    .iu_ready          (iu_ready),
    .iu_row            (iu_row),
    .iu_queue          (iu_queue),
    .iu_error          (iu_error)
  );

  iu_stage u_iu_stage (
    .clk               (clk),
    .wr_valid          (stage_wr_valid),
    .wr_row            (stage_wr_row),
    .wr_data           (stage_wr_data),
    .rd_valid          (stage_rd_valid),
    .rd_ready          (stage_rd_ready),
    .rd_row            (stage_rd_row),
    .rd_data_valid     (stage_rd_data_valid),
    .rd_data           (stage_rd_data)
  );

  iu_parser u_iu_parser (
    .clk               (clk),
    .rst               (rst_clk),
    .iu_valid          (iu_valid),
    .iu_ready          (iu_ready),
    .iu_row            (iu_row),
    .iu_queue          (iu_queue),
    .iu_error          (iu_error),
    .stage_rd_valid    (stage_rd_valid),
    .stage_rd_ready    (stage_rd_ready),
    .stage_rd_row      (stage_rd_row),
    .stage_rd_data_valid (stage_rd_data_valid),
    .stage_rd_data     (stage_rd_data),
    .fence             (fence),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_queue         (cmd_queue),
    .cmd_request_id    (cmd_request_id),
    .cmd_lun           (cmd_lun),
    .cmd_direction     (cmd_direction),
    .cmd_length        (cmd_length),
    .cmd_sgl_address   (cmd_sgl_address),
    .cmd_cdb           (cmd_cdb),
    .tmf_valid         (tmf_valid),
    .tmf_ready         (tmf_ready),
    .tmf_queue         (tmf_queue),
    .tmf_request_id    (tmf_request_id),
    .tmf_lun           (tmf_lun),
    .tmf_function      (tmf_function),
    .tmf_target_id     (tmf_target_id),
    .unknown_iu        (unknown_iu),
    .iu_drop_valid     (iu_drop_valid),
    .iu_drop_queue     (iu_drop_queue)
  );

  // --------------------------------------------------------------------------
  // Context banks, allocator, crossbar and TMF engine
  // --------------------------------------------------------------------------

  // Allocator and crossbar
  logic                          alloc_write;
  logic [BANKS-1:0]              alloc_select;
  logic [SLOT_W-1:0]             alloc_slot;
  logic [KEY_W-1:0]              alloc_key;
  logic [BODY_W-1:0]             alloc_body;
  logic                          alloc_stage_free;
  logic [BANKS-1:0]              xbar_available;
  logic [BANKS-1:0][SLOT_W-1:0]  xbar_free_slot;
  logic                          xbar_keys_empty;
  logic                          xbar_commit;

  // Crossbar and banks
  logic [BANKS-1:0]              bank_alloc_new;
  logic [BANKS-1:0]              bank_alloc_write;
  logic [SLOT_W-1:0]             bank_alloc_slot;
  logic [BANKS-1:0]              bank_push_valid;
  logic [SLOT_W-1:0]             bank_push_slot;
  logic [KEY_W-1:0]              bank_push_key;
  logic [BODY_W-1:0]             bank_alloc_body;
  logic [BANKS-1:0]              bank_lookup_hit;
  logic [SLOT_W-1:0]             bank_lookup_slot;
  logic [BANKS-1:0]              bank_lookup_busy;
  logic [BANKS-1:0]              bank_lookup_abort;
  logic [BANKS-1:0][BODY_DATA_W-1:0] bank_body_word;
  logic [BANKS-1:0][BODY_HAMMING_W-1:0] bank_body_syndrome;
  logic [BANKS-1:0]              bank_body_parity;
  logic [BANKS-1:0]              bank_scan_mark;
  logic [BANKS-1:0]              bank_scan_last;
  logic [BANKS-1:0]              bank_key_corrected;
  logic [BANKS-1:0]              bank_key_uncorrectable;
  logic [BANKS-1:0]              bank_free_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  bank_free_slot;
  logic [BANKS-1:0]              bank_key_full;
  logic [BANKS-1:0]              bank_key_room;
  logic [BANKS-1:0]              bank_key_empty;

  ctx_alloc #(
    .BANKS                  (BANKS)
  ) u_ctx_alloc (
    .clk                    (clk),
    .rst                    (rst_clk),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_queue              (cmd_queue),
    .cmd_request_id         (cmd_request_id),
    .cmd_lun                (cmd_lun),
    .cmd_direction          (cmd_direction),
    .cmd_length             (cmd_length),
    .cmd_sgl_address        (cmd_sgl_address),
    .cmd_cdb                (cmd_cdb),
    .alloc_write            (alloc_write),
    .alloc_select           (alloc_select),
    .alloc_slot             (alloc_slot),
    .alloc_key              (alloc_key),
    .alloc_body             (alloc_body),
    .alloc_stage_free       (alloc_stage_free),
    .bank_available         (xbar_available),
    .bank_free_slot         (xbar_free_slot),
    .key_queues_empty       (xbar_keys_empty),
    .commit_valid           (xbar_commit),
    .cmd_desc_valid         (cmd_desc_valid),
    .cmd_desc_ready         (cmd_desc_ready),
    .cmd_desc_data          (cmd_desc_data),
    .alloc_idle             (alloc_idle),
    .ecc_key_arm            (ecc_key_arm),
    .ecc_key_mask           (ecc_key_mask),
    .ecc_key_done           (ecc_key_done),
    .ecc_body_arm           (ecc_body_arm),
    .ecc_body_mask          (ecc_body_mask),
    .ecc_body_done          (ecc_body_done),
    .task_count             (task_count)
  );

  bank_xbar #(
    .BANKS                  (BANKS)
  ) u_bank_xbar (
    .clk                    (clk),
    .rst                    (rst_clk),
    .alloc_write            (alloc_write),
    .alloc_select           (alloc_select),
    .alloc_slot             (alloc_slot),
    .alloc_key              (alloc_key),
    .alloc_body             (alloc_body),
    .alloc_stage_free       (alloc_stage_free),
    .available              (xbar_available),
    .free_slot              (xbar_free_slot),
    .keys_empty             (xbar_keys_empty),
    .commit_valid           (xbar_commit),
    .cpl_lookup_valid       (cpl_lookup_valid),
    .cpl_lookup_tag         (cpl_lookup_tag),
    .cpl_lookup_committed   (cpl_lookup_committed),
    .cpl_body_valid         (cpl_body_valid),
    .cpl_body_data          (cpl_body_data),
    .cpl_body_uncorrectable (cpl_body_uncorrectable),
    .cpl_body_abort         (cpl_body_abort),
    .cpl_body_busy          (cpl_body_busy),
    .ecc_body_corrected     (ecc_body_corrected),
    .ecc_body_uncorrectable (ecc_body_uncorrectable),
    .scan_done              (scan_done),
    .scan_marks             (scan_marks),
    .abort_commit_valid     (abort_commit_valid),
    .abort_commit_committed (abort_commit_committed),
    .ecc_key_corrected      (ecc_key_corrected),
    .ecc_key_uncorrectable  (ecc_key_uncorrectable),
    .bank_alloc_new         (bank_alloc_new),
    .bank_alloc_write       (bank_alloc_write),
    .bank_alloc_slot        (bank_alloc_slot),
    .bank_alloc_body        (bank_alloc_body),
    .bank_push_valid        (bank_push_valid),
    .bank_push_slot         (bank_push_slot),
    .bank_push_key          (bank_push_key),
    .bank_lookup_hit        (bank_lookup_hit),
    .bank_lookup_slot       (bank_lookup_slot),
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

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    ctx_bank #(
      .BANKS (BANKS)
    ) u_ctx_bank (
      .clk                  (clk),
      .rst                  (rst_clk),
      .alloc_new            (bank_alloc_new[k]),
      .alloc_write          (bank_alloc_write[k]),
      .alloc_slot           (bank_alloc_slot),
      .alloc_body           (bank_alloc_body),
      .push_valid           (bank_push_valid[k]),
      .push_slot            (bank_push_slot),
      .push_key             (bank_push_key),
      .lookup_hit           (bank_lookup_hit[k]),
      .lookup_slot          (bank_lookup_slot),
      .lookup_busy          (bank_lookup_busy[k]),
      .lookup_abort         (bank_lookup_abort[k]),
      .body_word            (bank_body_word[k]),
      .body_syndrome        (bank_body_syndrome[k]),
      .body_parity          (bank_body_parity[k]),
      .scan_start           (scan_start),
      .scan_queue           (scan_queue),
      .scan_request_id      (scan_request_id),
      .scan_lun             (scan_lun),
      .scan_use_queue       (scan_use_queue),
      .scan_use_request     (scan_use_request),
      .scan_mark            (bank_scan_mark[k]),
      .scan_last            (bank_scan_last[k]),
      .key_corrected        (bank_key_corrected[k]),
      .key_uncorrectable    (bank_key_uncorrectable[k]),
      .free_valid           (bank_free_valid[k]),
      .free_slot            (bank_free_slot[k]),
      .key_full             (bank_key_full[k]),
      .key_room             (bank_key_room[k]),
      .key_empty            (bank_key_empty[k])
    );
  end

  // --------------------------------------------------------------------------
  // TMF engine and descriptor link
  // --------------------------------------------------------------------------

  tmf_engine u_tmf_engine (
    .clk                    (clk),
    .rst                    (rst_clk),
    .tmf_valid              (tmf_valid),
    .tmf_ready              (tmf_ready),
    .tmf_queue              (tmf_queue),
    .tmf_request_id         (tmf_request_id),
    .tmf_lun                (tmf_lun),
    .tmf_function           (tmf_function),
    .tmf_target_id          (tmf_target_id),
    .cmd_valid              (cmd_valid),
    .fence                  (fence),
    .alloc_idle             (alloc_idle),
    .tmf_release_valid      (tmf_release_valid),
    .tmf_release_queue      (tmf_release_queue),
    .scan_start             (scan_start),
    .scan_queue             (scan_queue),
    .scan_request_id        (scan_request_id),
    .scan_lun               (scan_lun),
    .scan_use_queue         (scan_use_queue),
    .scan_use_request       (scan_use_request),
    .scan_done              (scan_done),
    .scan_marks             (scan_marks),
    .abort_commit_valid     (abort_commit_valid),
    .abort_commit_committed (abort_commit_committed),
    .abort_desc_valid       (abort_desc_valid),
    .abort_desc_ready       (abort_desc_ready),
    .abort_desc_data        (abort_desc_data),
    .tmf_resp_valid         (tmf_resp_valid),
    .tmf_resp_ready         (tmf_resp_ready),
    .tmf_resp_queue         (tmf_resp_queue),
    .tmf_resp_request_id    (tmf_resp_request_id),
    .tmf_resp_function      (tmf_resp_function),
    .tmf_resp_aborted       (tmf_resp_aborted),
    .tmf_resp_committed     (tmf_resp_committed),
    .tmf_active             (tmf_active),
    .tmf_occupancy          (tmf_occupancy)
  );

  desc_mux u_desc_mux (
    .clk               (clk),
    .rst               (rst_clk),
    .cmd_valid         (cmd_desc_valid),
    .cmd_ready         (cmd_desc_ready),
    .cmd_data          (cmd_desc_data),
    .abort_valid       (abort_desc_valid),
    .abort_ready       (abort_desc_ready),
    .abort_data        (abort_desc_data),
    .rb_valid          (rb_desc_valid),
    .rb_ready          (rb_desc_ready),
    .rb_data           (rb_desc_data),
    .ftl_desc_valid    (ftl_desc_valid),
    .ftl_desc_ready    (ftl_desc_ready),
    .ftl_desc_data     (ftl_desc_data)
  );

  // --------------------------------------------------------------------------
  // Outbound path and configuration
  // --------------------------------------------------------------------------

  resp_poster u_resp_poster (
    .clk                    (clk),
    .rst                    (rst_clk),
    .ftl_cpl_valid          (ftl_cpl_valid),
    .ftl_cpl_ready          (ftl_cpl_ready),
    .ftl_cpl_data           (ftl_cpl_data),
    .cpl_lookup_valid       (cpl_lookup_valid),
    .cpl_lookup_tag         (cpl_lookup_tag),
    .cpl_lookup_committed   (cpl_lookup_committed),
    .cpl_body_valid         (cpl_body_valid),
    .cpl_body_data          (cpl_body_data),
    .cpl_body_uncorrectable (cpl_body_uncorrectable),
    .cpl_body_abort         (cpl_body_abort),
    .cpl_body_busy          (cpl_body_busy),
    .cfg_valid              (cfg_valid),
    .cfg_ready              (cfg_ready),
    .cfg_write              (cfg_write),
    .cfg_address            (cfg_address),
    .cfg_tag                (cfg_tag),
    .cfg_data               (cfg_data),
    .ctx_req_valid          (oq_ctx_req_valid),
    .ctx_req_ready          (oq_ctx_req_ready),
    .ctx_req_write          (oq_ctx_req_write),
    .ctx_req_word           (oq_ctx_req_word),
    .ctx_req_data           (oq_ctx_req_data),
    .ctx_rsp_valid          (oq_ctx_rsp_valid),
    .ctx_rsp_data           (oq_ctx_rsp_data),
    .oq_db_valid            (oq_db_valid),
    .oq_db_queue            (oq_db_queue),
    .oq_db_index            (oq_db_index),
    .oq_room                (oq_room),
    .admit_valid            (admit_valid),
    .admit_queue            (admit_queue),
    .iu_drop_valid          (iu_drop_valid),
    .iu_drop_queue          (iu_drop_queue),
    .tmf_resp_valid         (tmf_resp_valid),
    .tmf_resp_ready         (tmf_resp_ready),
    .tmf_resp_queue         (tmf_resp_queue),
    .tmf_resp_request_id    (tmf_resp_request_id),
    .tmf_resp_function      (tmf_resp_function),
    .tmf_resp_aborted       (tmf_resp_aborted),
    .tmf_resp_committed     (tmf_resp_committed),
    .wr_valid               (post_wr_valid),
    .wr_ready               (post_wr_ready),
    .wr_address             (post_wr_address),
    .wr_len                 (post_wr_len),
    .wd_valid               (post_wd_valid),
    .wd_ready               (post_wd_ready),
    .wd_data                (post_wd_data),
    .wd_strb                (post_wd_strb),
    .wd_last                (post_wd_last),
    .wr_track               (post_wr_track),
    .wr_user                (post_wr_user),
    .b_valid                (post_b_valid),
    .b_user                 (post_b_user),
    .irq_valid              (irq_valid),
    .irq_ready              (irq_ready),
    .irq_vector             (irq_vector),
    .stray_completion       (stray_completion)
  );

  cfg_regs #(
    .BANKS                  (BANKS)
  ) u_cfg_regs (
    .clk                    (clk),
    .rst                    (rst_clk),
    .cfg_valid              (cfg_valid),
    .cfg_ready              (cfg_ready),
    .cfg_write              (cfg_write),
    .cfg_address            (cfg_address),
    .cfg_tag                (cfg_tag),
    .cfg_data               (cfg_data),
    .iq_ctx_req_valid       (iq_ctx_req_valid),
    .iq_ctx_req_ready       (iq_ctx_req_ready),
    .iq_ctx_req_write       (iq_ctx_req_write),
    .iq_ctx_req_word        (iq_ctx_req_word),
    .iq_ctx_req_data        (iq_ctx_req_data),
    .iq_ctx_rsp_valid       (iq_ctx_rsp_valid),
    .iq_ctx_rsp_data        (iq_ctx_rsp_data),
    .oq_ctx_req_valid       (oq_ctx_req_valid),
    .oq_ctx_req_ready       (oq_ctx_req_ready),
    .oq_ctx_req_write       (oq_ctx_req_write),
    .oq_ctx_req_word        (oq_ctx_req_word),
    .oq_ctx_req_data        (oq_ctx_req_data),
    .oq_ctx_rsp_valid       (oq_ctx_rsp_valid),
    .oq_ctx_rsp_data        (oq_ctx_rsp_data),
    .rb_valid               (rb_desc_valid),
    .rb_ready               (rb_desc_ready),
    .rb_data                (rb_desc_data),
    .ecc_key_arm            (ecc_key_arm),
    .ecc_key_mask           (ecc_key_mask),
    .ecc_key_done           (ecc_key_done),
    .ecc_body_arm           (ecc_body_arm),
    .ecc_body_mask          (ecc_body_mask),
    .ecc_body_done          (ecc_body_done),
    .ecc_key_corrected      (ecc_key_corrected),
    .ecc_key_uncorrectable  (ecc_key_uncorrectable),
    .ecc_body_corrected     (ecc_body_corrected),
    .ecc_body_uncorrectable (ecc_body_uncorrectable),
    .tmf_active             (tmf_active),
    .tmf_occupancy          (tmf_occupancy),
    .task_count             (task_count),
    .unknown_iu             (unknown_iu),
    .axi_write_error        (axi_write_error),
    .read_error             (iu_valid & iu_ready & iu_error),
    .stray_completion       (stray_completion)
  );

  axi_master #(
    .USER_W            (QUEUE_W + 24)
  ) u_axi_master (
    .clk               (clk),
    .rst               (rst_clk),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .rd_req_valid      (rd_req_valid),
    .rd_req_ready      (rd_req_ready),
    .rd_req_address    (rd_req_address),
    .rd_req_len        (rd_req_len),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .rd_data_error     (rd_data_error),
    .rd_data_last      (rd_data_last),
    .post_wr_valid     (post_wr_valid),
    .post_wr_ready     (post_wr_ready),
    .post_wr_address   (post_wr_address),
    .post_wr_len       (post_wr_len),
    .post_wd_valid     (post_wd_valid),
    .post_wd_ready     (post_wd_ready),
    .post_wd_data      (post_wd_data),
    .post_wd_strb      (post_wd_strb),
    .post_wd_last      (post_wd_last),
    .post_wr_track     (post_wr_track),
    .post_wr_user      (post_wr_user),
    .post_b_valid      (post_b_valid),
    .post_b_user       (post_b_user),
    .fetch_wr_valid    (fetch_wr_valid),
    .fetch_wr_ready    (fetch_wr_ready),
    .fetch_wr_address  (fetch_wr_address),
    .fetch_wr_len      (fetch_wr_len),
    .fetch_wd_valid    (fetch_wd_valid),
    .fetch_wd_ready    (fetch_wd_ready),
    .fetch_wd_data     (fetch_wd_data),
    .fetch_wd_strb     (fetch_wd_strb),
    .fetch_wd_last     (fetch_wd_last),
    .write_error       (axi_write_error)
  );

  // --------------------------------------------------------------------------
  // Pass-through and scan
  // --------------------------------------------------------------------------

  passthrough u_passthrough (
    .clk               (clk),
    .rst               (rst_clk),
    .scan_en           (scan_en),
    .pt_in_data        (pt_in_data),
    .pt_in_enable      (pt_in_enable),
    .pt_in_control     (pt_in_control),
    .pt_out_data       (pt_out_data),
    .pt_out_enable     (pt_out_enable),
    .pt_out_control    (pt_out_control)
  );

  // Chains are stitched in the layout flow, which drives these outputs
  assign scan_out = '0;

endmodule
