// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256 x 64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] mem [256];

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
