// ============================================================================
// iu_stage.sv : inbound IU staging, two SRAMs side by side
// ============================================================================

module iu_stage (
  input  logic         clk,

  // Write port, from the fetch
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,

  // Read port, to the parser
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_row,
  output logic         rd_data_valid,
  output logic [255:0] rd_data
);

  logic         enable;
  logic [7:0]   address;
  logic [127:0] low_data;
  logic [127:0] high_data;
  logic         read_sampled;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // A write always takes the port
  assign rd_ready = ~wr_valid;
  assign enable   = wr_valid | rd_valid;
  assign address  = wr_valid ? wr_row : rd_row;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  sram_256x128 u_low (
    .clk   (clk),
    .ce    (enable),
    .we    (wr_valid),
    .addr  (address),
    .wdata (wr_data[127:0]),
    .rdata (low_data)
  );

  sram_256x128 u_high (
    .clk   (clk),
    .ce    (enable),
    .we    (wr_valid),
    .addr  (address),
    .wdata (wr_data[255:128]),
    .rdata (high_data)
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // The valid pipeline has no reset. It clears within two cycles of the
  // parser's reset, which holds rd_valid low.
  always_ff @(posedge clk) begin
    read_sampled  <= rd_valid & ~wr_valid;
    rd_data_valid <= read_sampled;
    rd_data       <= {high_data, low_data};
  end

endmodule
