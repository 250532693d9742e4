// ============================================================================
// reset_xcheck_tb.sv : control outputs known after reset from all X
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // --------------------------------------------------------------------------
  // Ports of the netlist
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pcie_clk;
  logic         pcie_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  pqi_engine dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Functional periods: clk 834 ps, pcie_clk 1 ns
  initial begin
    clk = 1'b0;
    forever #0.417 clk = ~clk;
  end

  initial begin
    pcie_clk = 1'b0;
    forever #0.5 pcie_clk = ~pcie_clk;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  // No valid is raised, and every ready stays high
  initial begin
    rst_n          = 1'b0;
    pcie_rst_n     = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    axi_awready    = 1'b1;
    axi_wready     = 1'b1;
    axi_bvalid     = 1'b0;
    axi_bid        = '0;
    axi_bresp      = '0;
    axi_arready    = 1'b1;
    axi_rvalid     = 1'b0;
    axi_rid        = '0;
    axi_rdata      = '0;
    axi_rresp      = '0;
    axi_rlast      = 1'b0;
    sb_db_valid    = 1'b0;
    sb_db_outbound = 1'b0;
    sb_db_queue    = '0;
    sb_db_index    = '0;
    sb_irq_ready   = 1'b1;
    ftl_desc_ready = 1'b1;
    ftl_cpl_valid  = 1'b0;
    ftl_cpl_data   = '0;
    pt_in_data     = '0;
    pt_in_enable   = '0;
    pt_in_control  = '0;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{"axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready", "axi_rready",
                             "sb_db_ready", "sb_irq_valid", "ftl_desc_valid", "ftl_cpl_ready",
                             "pt_out_control", "scan_out"};

  function automatic logic [15:0] control (int index);
    case (index)
      0:       return {15'd0, axi_awvalid};
      1:       return {15'd0, axi_wvalid};
      2:       return {15'd0, axi_arvalid};
      3:       return {15'd0, axi_bready};
      4:       return {15'd0, axi_rready};
      5:       return {15'd0, sb_db_ready};
      6:       return {15'd0, sb_irq_valid};
      7:       return {15'd0, ftl_desc_valid};
      8:       return {15'd0, ftl_cpl_ready};
      9:       return pt_out_control;
      default: return scan_out;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset and check
  // --------------------------------------------------------------------------

  int unsigned check_cycles;
  int unsigned unknown [OUTPUTS];
  bit          checking;
  int unsigned errors;

  // Sampled in the middle of each cycle of either clock
  task automatic sample ();
    logic [15:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = control(index);
      if ($isunknown(value)) begin
        if (unknown[index] == 0)
          $display("FAIL %s is %h at %0t ps, first X", names[index], value, $time);
        unknown[index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking)
      sample();
  end

  always @(negedge pcie_clk) begin
    if (checking)
      sample();
  end

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 500;
    checking = 1'b0;
    foreach (unknown[index])
      unknown[index] = 0;

    // Both resets at their shortest, from an all-X start
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge pcie_clk);
        @(negedge pcie_clk);
        pcie_rst_n = 1'b1;
      end
    join
    $display("resets released at %0t ps", $time);

    checking = 1'b1;
    repeat (check_cycles) @(posedge clk);
    checking = 1'b0;

    errors = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL %s unknown in %0d samples", names[index], unknown[index]);
        errors++;
      end
    end
    if (errors == 0)
      $display("XCHECK PASS: every control output known for %0d cycles after reset", check_cycles);
    else
      $error("XCHECK FAIL: %0d control outputs unknown after reset", errors);
    $finish;
  end

endmodule
