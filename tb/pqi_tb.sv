// ============================================================================
// pqi_tb.sv : PQI engine top-level testbench
// ============================================================================

module pqi_tb;

  import pqi_tb_pkg::*;

  logic         clk = 1'b0;
  logic         pcie_clk = 1'b0;
  logic         rst_n;
  logic         pcie_rst_n;

  logic [15:0]  scan_out;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         sb_db_valid;
  logic         sb_db_ready;
  logic         sb_db_outbound;
  logic [5:0]   sb_db_queue;
  logic [11:0]  sb_db_index;
  logic         sb_irq_valid;
  logic         sb_irq_ready;
  logic [5:0]   sb_irq_vector;

  logic         ftl_desc_valid;
  logic         ftl_desc_ready;
  logic [255:0] ftl_desc_data;
  logic         ftl_cpl_valid;
  logic         ftl_cpl_ready;
  logic [127:0] ftl_cpl_data;

  logic [511:0] pt_in_data;
  logic [63:0]  pt_in_enable;
  logic [15:0]  pt_in_control;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_enable;
  logic [15:0]  pt_out_control;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk from +period_ns; pcie_clk at 1.0 ns with a phase set by the seed
  initial begin
    string   text;
    real     period_ns;
    int      period_ps;
    period_ns = 0.833;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    period_ps = int'(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    int unsigned seed;
    int          phase_ps;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = 37 + int'((seed * 2654435761) % 900);
    #(real'(phase_ps) / 1000.0);
    forever begin
      pcie_clk = 1'b1;
      #0.5;
      pcie_clk = 1'b0;
      #0.5;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Engine
  // ==========================================================================

`ifdef BENCH_BANKS
  pqi_engine #(.BANKS(BANKS_DEFAULT)) dut (
`else
  pqi_engine dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .pcie_clk       (pcie_clk),
    .pcie_rst_n     (pcie_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .sb_db_valid    (sb_db_valid),
    .sb_db_ready    (sb_db_ready),
    .sb_db_outbound (sb_db_outbound),
    .sb_db_queue    (sb_db_queue),
    .sb_db_index    (sb_db_index),
    .sb_irq_valid   (sb_irq_valid),
    .sb_irq_ready   (sb_irq_ready),
    .sb_irq_vector  (sb_irq_vector),
    .ftl_desc_valid (ftl_desc_valid),
    .ftl_desc_ready (ftl_desc_ready),
    .ftl_desc_data  (ftl_desc_data),
    .ftl_cpl_valid  (ftl_cpl_valid),
    .ftl_cpl_ready  (ftl_cpl_ready),
    .ftl_cpl_data   (ftl_cpl_data),
    .pt_in_data     (pt_in_data),
    .pt_in_enable   (pt_in_enable),
    .pt_in_control  (pt_in_control),
    .pt_out_data    (pt_out_data),
    .pt_out_enable  (pt_out_enable),
    .pt_out_control (pt_out_control)
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================

  test_program u_test (
    .clk        (clk),
    .pcie_clk   (pcie_clk),
    .rst_n      (rst_n),
    .pcie_rst_n (pcie_rst_n)
  );

  host_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  host_driver u_host (
    .clk            (clk),
    .pcie_clk       (pcie_clk),
    .pcie_rst_n     (pcie_rst_n),
    .sb_db_valid    (sb_db_valid),
    .sb_db_ready    (sb_db_ready),
    .sb_db_outbound (sb_db_outbound),
    .sb_db_queue    (sb_db_queue),
    .sb_db_index    (sb_db_index),
    .sb_irq_valid   (sb_irq_valid),
    .sb_irq_ready   (sb_irq_ready),
    .sb_irq_vector  (sb_irq_vector)
  );

  ftl_model u_ftl (
    .clk            (clk),
    .rst_n          (rst_n),
    .ftl_desc_valid (ftl_desc_valid),
    .ftl_desc_ready (ftl_desc_ready),
    .ftl_desc_data  (ftl_desc_data),
    .ftl_cpl_valid  (ftl_cpl_valid),
    .ftl_cpl_ready  (ftl_cpl_ready),
    .ftl_cpl_data   (ftl_cpl_data)
  );

  passthrough_check u_passthrough (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_in_data     (pt_in_data),
    .pt_in_enable   (pt_in_enable),
    .pt_in_control  (pt_in_control),
    .pt_out_data    (pt_out_data),
    .pt_out_enable  (pt_out_enable),
    .pt_out_control (pt_out_control)
  );

endmodule
