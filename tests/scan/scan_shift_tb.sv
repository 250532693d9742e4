// ============================================================================
// scan_shift_tb.sv : scan chain flush of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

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

  // Both clocks shift at 100 MHz, in phase
  initial begin
    clk      = 1'b0;
    pcie_clk = 1'b0;
    forever begin
      #5;
      clk      = ~clk;
      pcie_clk = ~pcie_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  initial begin
    rst_n          = 1'b1;
    pcie_rst_n     = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    axi_awready    = 1'b0;
    axi_wready     = 1'b0;
    axi_bvalid     = 1'b0;
    axi_bid        = '0;
    axi_bresp      = '0;
    axi_arready    = 1'b0;
    axi_rvalid     = 1'b0;
    axi_rid        = '0;
    axi_rdata      = '0;
    axi_rresp      = '0;
    axi_rlast      = 1'b0;
    sb_db_valid    = 1'b0;
    sb_db_outbound = 1'b0;
    sb_db_queue    = '0;
    sb_db_index    = '0;
    sb_irq_ready   = 1'b0;
    ftl_desc_ready = 1'b0;
    ftl_cpl_valid  = 1'b0;
    ftl_cpl_data   = '0;
    pt_in_data     = '0;
    pt_in_enable   = '0;
    pt_in_control  = '0;
  end

  // --------------------------------------------------------------------------
  // Flush and pattern
  // --------------------------------------------------------------------------

  int unsigned max_length;
  int unsigned expected_flops;
  int unsigned seed;
  int unsigned pattern_cycles;
  int unsigned errors;
  int unsigned total;

  logic [15:0] stimulus [];
  logic [15:0] response [];
  logic [15:0] steady;
  int unsigned length [CHAINS];

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 4096;
    if (!$value$plusargs("flops=%d", expected_flops))
      expected_flops = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    pattern_cycles = max_length + 256;

    // Zeros into every chain, longer than the longest
    repeat (max_length + 16) @(negedge clk);
    steady = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(steady[chain])) begin
        $display("FAIL chain %0d: scan_out is X after %0d cycles of zeros", chain, max_length + 16);
        errors++;
      end
    end

    // Random pattern, whose first bit is a one in every chain
    stimulus = new[pattern_cycles];
    response = new[pattern_cycles];
    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      stimulus[cycle] = (cycle == 0) ? 16'hffff : 16'($urandom);
    end
    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      @(negedge clk);
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
    end

    // Length from the first change at the output, then every bit compared
    // with the input that many cycles earlier and the chain's inversion.
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int cycle = 1; cycle < pattern_cycles; cycle++) begin
        if (response[cycle][chain] !== steady[chain]) begin
          length[chain] = cycle;
          break;
        end
      end
      if (length[chain] == 0 || length[chain] > max_length) begin
        $display("FAIL chain %0d: the pattern never reached scan_out", chain);
        errors++;
        continue;
      end
      for (int cycle = length[chain]; cycle < pattern_cycles; cycle++) begin
        if (response[cycle][chain] !== (stimulus[cycle - length[chain]][chain] ^ steady[chain])) begin
          $display("FAIL chain %0d: bit %0d of the pattern came out as %b", chain, cycle - length[chain],
                   response[cycle][chain]);
          errors++;
          break;
        end
      end
      total += length[chain];
      $display("chain %2d: length %5d, %s", chain, length[chain], steady[chain] ? "inverting" : "non-inverting");
    end

    // Every scan flop of the netlist sits in exactly one chain
    $display("scan flops in chains: %0d", total);
    if (expected_flops != 0 && total != expected_flops) begin
      $display("FAIL the chains hold %0d flops, the netlist has %0d scan flops", total, expected_flops);
      errors++;
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
