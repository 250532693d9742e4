// ============================================================================
// desc_mux.sv : descriptor link arbitration
// ============================================================================

module desc_mux (
  input  logic         clk,
  input  logic         rst,

  // Sources
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [255:0] cmd_data,
  input  logic         abort_valid,
  output logic         abort_ready,
  input  logic [255:0] abort_data,
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [255:0] rb_data,

  // FTL descriptor link
  output logic         ftl_desc_valid,
  input  logic         ftl_desc_ready,
  output logic [255:0] ftl_desc_data
);

  logic         ordered_valid;
  logic         rb_turn;
  logic         pick_rb;
  logic         pick_abort;
  logic         pick_cmd;
  logic         take;
  logic         in_valid;
  logic [255:0] in_data;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         port_free;

  // --------------------------------------------------------------------------
  // Source choice
  // --------------------------------------------------------------------------

  // Abort descriptors go ahead of command descriptors. The fence keeps an
  // abort-start from meeting a command accepted before its scan start, so
  // this order is the order of acceptance. Read-back alternates with the
  // other two when both wait.
  assign ordered_valid = abort_valid | cmd_valid;
  assign pick_rb       = rb_valid & (~ordered_valid | rb_turn);
  assign pick_abort    = abort_valid & ~pick_rb;
  assign pick_cmd      = cmd_valid & ~abort_valid & ~pick_rb;

  // Sources see only registered state, never the link's ready pin
  assign take        = ~hold_valid;
  assign abort_ready = take & pick_abort;
  assign cmd_ready   = take & pick_cmd;
  assign rb_ready    = take & pick_rb;

  assign in_valid = take & (ordered_valid | rb_valid);

  always_comb begin
    if (pick_rb)
      in_data = rb_data;
    else if (abort_valid)
      in_data = abort_data;
    else
      in_data = cmd_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rb_turn <= 1'b0;
    else if (take && rb_valid)
      rb_turn <= ~pick_rb;
  end

  // --------------------------------------------------------------------------
  // Holding register and link register
  // --------------------------------------------------------------------------

  assign port_free = ~ftl_desc_valid | ftl_desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ftl_desc_valid <= 1'b0;
      hold_valid     <= 1'b0;
    end else if (port_free) begin
      ftl_desc_valid <= hold_valid | in_valid;
      hold_valid     <= 1'b0;
    end else begin
      hold_valid     <= hold_valid | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free)
      ftl_desc_data <= hold_valid ? hold_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (take)
      hold_data <= in_data;
  end

endmodule
