// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64 x 256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] mem [64];

  // Read data is undefined after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else begin
        rd_out       <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
