// ============================================================================
// host_driver.sv : host doorbells, interrupts and response consumption
// ============================================================================

module host_driver
  import pqi_tb_pkg::*;
(
  input  logic        clk,
  input  logic        pcie_clk,
  input  logic        pcie_rst_n,

  output logic        sb_db_valid,
  input  logic        sb_db_ready,
  output logic        sb_db_outbound,
  output logic [5:0]  sb_db_queue,
  output logic [11:0] sb_db_index,

  input  logic        sb_irq_valid,
  output logic        sb_irq_ready,
  input  logic [5:0]  sb_irq_vector
);

  doorbell_t current;
  bit        presenting;
  bit        irq_pending;
  bit [5:0]  irq_payload;
  int        reset_cycles;

  // ==========================================================================
  // Doorbells and interrupts, pcie_clk
  // ==========================================================================

  always @(posedge pcie_clk) begin
    if (!models_on || !pcie_rst_n) begin
      sb_db_valid    <= 1'b0;
      sb_db_outbound <= 1'b0;
      sb_db_queue    <= '0;
      sb_db_index    <= '0;
      sb_irq_ready   <= 1'b0;
      presenting = 0;
      irq_pending = 0;
      if (!models_on && junk_inputs) begin
        sb_db_valid    <= chance(50);
        sb_db_outbound <= chance(50);
        sb_db_queue    <= 6'(rand32());
        sb_db_index    <= 12'(rand32());
        sb_irq_ready   <= chance(50);
      end
      if (models_on) begin
        reset_cycles++;
        if (reset_cycles > 6 && (sb_irq_valid !== 1'b0 || sb_db_ready !== 1'b0))
          fail("interrupt valid or doorbell ready high during the PCIe reset");
      end
    end else begin
      reset_cycles = 0;
      if ($isunknown(sb_irq_valid))
        fail("interrupt valid unknown out of reset");

      // Doorbell; the host rings nothing while the engine is in reset
      if (fabric_reset)
        presenting = 0;
      if (presenting && sb_db_ready === 1'b1) begin
        doorbell_taken(current);
        presenting = 0;
      end
      if (!presenting && !fabric_reset && db_queue.size() > 0 && !chance(db_gap_pct)) begin
        current = db_queue.pop_front();
        presenting = 1;
      end
      sb_db_valid    <= presenting;
      sb_db_outbound <= current.outbound;
      sb_db_queue    <= 6'(current.queue);
      sb_db_index    <= 12'(current.index);

      // Interrupt
      if (irq_pending && (sb_irq_valid !== 1'b1 || sb_irq_vector != irq_payload))
        fail("interrupt valid or vector changed before the handshake");
      if (sb_irq_valid === 1'b1 && !irq_pending)
        on_irq_raised(int'(sb_irq_vector));
      if (sb_irq_valid === 1'b1 && sb_irq_ready) begin
        on_irq(int'(sb_irq_vector));
        irq_pending = 0;
      end else begin
        irq_pending = sb_irq_valid === 1'b1;
      end
      irq_payload = sb_irq_vector;
      sb_irq_ready <= chance(irq_ready_pct);
    end
  end

  // ==========================================================================
  // Response consumption, clk
  // ==========================================================================

  always @(posedge clk) begin
    if (models_on && !fabric_reset) begin
      for (int q = 0; q < NQ; q++) begin
        if (oq[q].enabled && oq_unread[q] > 0 && !oq_stall[q] && chance(consume_pct)) begin
          oq_ci[q] = (oq_ci[q] + oq_unread[q]) % oq[q].size;
          oq_unread[q] = 0;
          ring_oq(q);
        end
      end
    end
  end

endmodule
