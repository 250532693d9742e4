// ============================================================================
// reset_sync.sv : reset synchroniser with registered fan-out
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .d     (rst_n),
    .q     (rst_n_sync)
  );

  // Fan-out stage
  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

endmodule
