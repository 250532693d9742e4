// ============================================================================
// passthrough_check.sv : DMA write path traffic and two-stage check
// ============================================================================

module passthrough_check
  import pqi_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic [511:0] pt_in_data,
  output logic [63:0]  pt_in_enable,
  output logic [15:0]  pt_in_control,
  input  logic [511:0] pt_out_data,
  input  logic [63:0]  pt_out_enable,
  input  logic [15:0]  pt_out_control
);

  // Values driven at the last three edges, newest first
  bit [591:0] driven [3];
  bit [575:0] expect_data;
  bit         expect_known;
  bit         reset_acted;
  bit         following;
  int         settle;
  int         reset_cycles;

  always @(posedge clk) begin
    bit [591:0] next;
    bit [31:0]  top;

    // Check: the output seen now was set two edges after its input was driven
    if (!rst_n) begin
      settle = 0;
      expect_known = 0;
      following = 0;
      reset_cycles++;
      if (reset_cycles > 6)
        reset_acted = 1;
      // Before the reset reaches the stages the control still flows; once
      // it has, the cleared stages show zero
      if (reset_acted && reset_cycles > 6 && pt_out_control !== 16'h0)
        fail($sformatf("pass-through control %h during the fabric reset", pt_out_control));
      else if (reset_acted && pt_out_control !== 16'h0 && pt_out_control !== driven[2][15:0])
        fail($sformatf("pass-through control %h as the fabric reset starts, expected 0 or %h",
                       pt_out_control, driven[2][15:0]));
    end else if (reset_acted) begin
      reset_cycles = 0;

      // Control: zero from the cleared stages until the input of two
      // cycles before comes through, then that input in every cycle
      if (pt_out_control === driven[2][15:0] && pt_out_control !== 16'h0)
        following = 1;
      if (settle < 8 && !following) begin
        if (pt_out_control !== 16'h0 && pt_out_control !== driven[2][15:0])
          fail($sformatf("pass-through control %h after the fabric reset, expected 0 or %h",
                         pt_out_control, driven[2][15:0]));
      end else if (pt_out_control !== driven[2][15:0]) begin
        fail($sformatf("pass-through control %h, expected %h", pt_out_control, driven[2][15:0]));
      end

      // Data and enables: only from the first valid input that came through
      if (settle < 8) begin
        settle++;
      end else begin
        if (driven[2][0]) begin
          expect_data  = driven[2][591:16];
          expect_known = 1;
        end
        if (expect_known && {pt_out_data, pt_out_enable} !== expect_data)
          fail("pass-through data or enables differ from the input two cycles before");
      end
    end

    for (int i = 0; i < 18; i++)
      next[32*i +: 32] = rand32();
    top = rand32();
    next[591:576] = top[15:0];
    driven[2] = driven[1];
    driven[1] = driven[0];
    driven[0] = next;
    pt_in_control <= next[15:0];
    pt_in_enable  <= next[79:16];
    pt_in_data    <= next[591:80];
  end

endmodule
