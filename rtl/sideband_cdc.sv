// ============================================================================
// sideband_cdc.sv : doorbell and interrupt crossing between clock domains
// ============================================================================

module sideband_cdc
  import pqi_pkg::*;
(
  // Clocks and resets
  input  logic               clk,
  input  logic               rst_clk,
  input  logic               rst_pcie_in_clk,
  input  logic               pcie_clk,
  input  logic               rst_pcie,
  input  logic               rst_clk_in_pcie,

  // Sideband, pcie_clk
  input  logic               sb_db_valid,
  output logic               sb_db_ready,
  input  logic               sb_db_outbound,
  input  logic [QUEUE_W-1:0] sb_db_queue,
  input  logic [INDEX_W-1:0] sb_db_index,
  output logic               sb_irq_valid,
  input  logic               sb_irq_ready,
  output logic [QUEUE_W-1:0] sb_irq_vector,

  // Doorbells and interrupts, clk
  output logic               iq_db_valid,
  output logic [QUEUE_W-1:0] iq_db_queue,
  output logic [INDEX_W-1:0] iq_db_index,
  output logic               oq_db_valid,
  output logic [QUEUE_W-1:0] oq_db_queue,
  output logic [INDEX_W-1:0] oq_db_index,
  input  logic               irq_valid,
  output logic               irq_ready,
  input  logic [QUEUE_W-1:0] irq_vector
);

  localparam int DB_W = 1 + QUEUE_W + INDEX_W;

  logic               clk_rst;
  logic               pcie_rst;
  logic [2:0]         clk_settle;
  logic               clk_open;
  logic [2:0]         pcie_settle;
  logic               pcie_open;

  logic               db_pin_valid;
  logic [DB_W-1:0]    db_pin_entry;
  logic [3:0]         db_used;
  logic [3:0]         db_committed;
  logic               db_empty;
  logic [DB_W-1:0]    db_entry;
  logic [QUEUE_W-1:0] db_queue;
  logic [INDEX_W-1:0] db_index;

  logic               irq_push;
  logic [3:0]         irq_used;
  logic [3:0]         irq_committed;
  logic               irq_load;
  logic               irq_pop;
  logic               irq_empty;
  logic [QUEUE_W-1:0] irq_entry;

  // --------------------------------------------------------------------------
  // Resets and settling
  // --------------------------------------------------------------------------

  // Every FIFO side is held by both resets of its domain, so a reset of
  // either domain flushes both FIFOs.
  assign clk_rst  = rst_clk | rst_pcie_in_clk;
  assign pcie_rst = rst_pcie | rst_clk_in_pcie;

  // The other domain can leave the same reset a few of its cycles later.
  // Both ready outputs stay low for eight cycles after the reset of their
  // own domain ends, by which time the other side is out of reset and its
  // pointer has passed the synchroniser.
  always_ff @(posedge clk) begin
    if (clk_rst)
      clk_settle <= '0;
    else if (!clk_open)
      clk_settle <= clk_settle + 3'd1;
  end

  assign clk_open = &clk_settle;

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst)
      pcie_settle <= '0;
    else if (!pcie_open)
      pcie_settle <= pcie_settle + 3'd1;
  end

  assign pcie_open = &pcie_settle;

  // --------------------------------------------------------------------------
  // Doorbells, pcie_clk side
  // --------------------------------------------------------------------------

  // Pin register
  always_ff @(posedge pcie_clk) begin
    if (pcie_rst)
      db_pin_valid <= 1'b0;
    else
      db_pin_valid <= sb_db_valid & sb_db_ready;
  end

  always_ff @(posedge pcie_clk) begin
    db_pin_entry <= {sb_db_outbound, sb_db_queue, sb_db_index};
  end

  // Ready is registered, so it also counts the pin register and a doorbell
  // taken under the current ready.
  assign db_committed = db_used + {3'b000, db_pin_valid} + {3'b000, sb_db_ready};

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst)
      sb_db_ready <= 1'b0;
    else
      sb_db_ready <= pcie_open & (db_committed <= 4'd7);
  end

  cdc_fifo #(
    .WIDTH    (DB_W)
  ) u_db_fifo (
    .wr_clk   (pcie_clk),
    .wr_rst   (pcie_rst),
    .wr_push  (db_pin_valid),
    .wr_data  (db_pin_entry),
    .wr_used  (db_used),
    .rd_clk   (clk),
    .rd_rst   (clk_rst),
    .rd_pop   (!db_empty),
    .rd_empty (db_empty),
    .rd_data  (db_entry)
  );

  // --------------------------------------------------------------------------
  // Doorbells, clk side
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      iq_db_valid <= 1'b0;
      oq_db_valid <= 1'b0;
    end else begin
      iq_db_valid <= !db_empty & !db_entry[DB_W-1];
      oq_db_valid <= !db_empty & db_entry[DB_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!db_empty) begin
      db_queue <= db_entry[INDEX_W +: QUEUE_W];
      db_index <= db_entry[INDEX_W-1:0];
    end
  end

  assign iq_db_queue = db_queue;
  assign iq_db_index = db_index;
  assign oq_db_queue = db_queue;
  assign oq_db_index = db_index;

  // --------------------------------------------------------------------------
  // Interrupts, clk side
  // --------------------------------------------------------------------------

  assign irq_push      = irq_valid & irq_ready;
  assign irq_committed = irq_used + {3'b000, irq_ready};

  always_ff @(posedge clk) begin
    if (clk_rst)
      irq_ready <= 1'b0;
    else
      irq_ready <= clk_open & (irq_committed <= 4'd7);
  end

  cdc_fifo #(
    .WIDTH    (QUEUE_W)
  ) u_irq_fifo (
    .wr_clk   (clk),
    .wr_rst   (clk_rst),
    .wr_push  (irq_push),
    .wr_data  (irq_vector),
    .wr_used  (irq_used),
    .rd_clk   (pcie_clk),
    .rd_rst   (pcie_rst),
    .rd_pop   (irq_pop),
    .rd_empty (irq_empty),
    .rd_data  (irq_entry)
  );

  // --------------------------------------------------------------------------
  // Interrupts, pcie_clk side
  // --------------------------------------------------------------------------

  assign irq_load = !sb_irq_valid | sb_irq_ready;
  assign irq_pop  = irq_load & !irq_empty;

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst)
      sb_irq_valid <= 1'b0;
    else if (irq_load)
      sb_irq_valid <= !irq_empty;
  end

  always_ff @(posedge pcie_clk) begin
    if (irq_pop)
      sb_irq_vector <= irq_entry;
  end

endmodule
