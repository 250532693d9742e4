// ============================================================================
// passthrough.sv : two-stage buffer manager pass-through
// ============================================================================

module passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_enable,
  input  logic [15:0]  pt_in_control,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_enable,
  output logic [15:0]  pt_out_control
);

  logic         stage1_clk;
  logic [511:0] stage1_data;
  logic [63:0]  stage1_enable;
  logic [15:0]  stage1_control;
  logic         stage2_clk;
  logic [511:0] stage2_data;
  logic [63:0]  stage2_enable;
  logic [15:0]  stage2_control;

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pt_in_control[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data   <= pt_in_data;
    stage1_enable <= pt_in_enable;
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage1_control <= '0;
    else
      stage1_control <= pt_in_control;
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_control[0]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data   <= stage1_data;
    stage2_enable <= stage1_enable;
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage2_control <= '0;
    else
      stage2_control <= stage1_control;
  end

  assign pt_out_data    = stage2_data;
  assign pt_out_enable  = stage2_enable;
  assign pt_out_control = stage2_control;

endmodule
