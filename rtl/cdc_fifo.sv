// ============================================================================
// cdc_fifo.sv : eight-entry asynchronous FIFO with Gray pointers
// ============================================================================

module cdc_fifo #(
  parameter int WIDTH = 8
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_used,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_pop,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] entry [8];

  logic [3:0] wr_pointer;
  logic [3:0] wr_pointer_next;
  logic [3:0] wr_gray;
  logic [3:0] wr_gray_in_rd;
  logic [3:0] rd_pointer;
  logic [3:0] rd_pointer_next;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_in_wr;
  logic [3:0] rd_pointer_in_wr;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign wr_pointer_next = wr_pointer + 4'd1;

  // A push during reset is dropped
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (wr_push) begin
      wr_pointer <= wr_pointer_next;
      wr_gray    <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      entry[wr_pointer[2:0]] <= wr_data;
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .d     (rd_gray),
    .q     (rd_gray_in_wr)
  );

  // Occupancy, never below the true value
  assign rd_pointer_in_wr = {rd_gray_in_wr[3], ^rd_gray_in_wr[3:2], ^rd_gray_in_wr[3:1], ^rd_gray_in_wr[3:0]};
  assign wr_used          = wr_pointer - rd_pointer_in_wr;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  assign rd_pointer_next = rd_pointer + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (rd_pop) begin
      rd_pointer <= rd_pointer_next;
      rd_gray    <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .d     (wr_gray),
    .q     (wr_gray_in_rd)
  );

  assign rd_empty = rd_gray == wr_gray_in_rd;
  assign rd_data  = entry[rd_pointer[2:0]];

endmodule
