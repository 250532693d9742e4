// ============================================================================
// ftl_model.sv : FTL command processor model on both FTL links
// ============================================================================

module ftl_model
  import pqi_pkg::*;
  import pqi_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ftl_desc_valid,
  output logic         ftl_desc_ready,
  input  logic [255:0] ftl_desc_data,

  output logic         ftl_cpl_valid,
  input  logic         ftl_cpl_ready,
  output logic [127:0] ftl_cpl_data
);

  bit [127:0] beats [3];
  int         beat_total;
  int         beat_index;
  bit         sending;
  bit         sending_config;
  int         sending_task = -1;
  bit         desc_fresh = 1;
  longint     desc_first;
  bit         desc_pending;
  bit [255:0] desc_payload;
  int         reset_cycles;
  int         ready_cycles;
  int         cpl_stall;

  function automatic void next_packet();
    int  due;
    bit  config_ready;
    config_ready = cfg_queue.size() > 0 &&
                   (cfg_behind < 0 || (cfg_armed && cycle + 1 >= cpl_end_cycle + longint'(cfg_behind)));
    due = ftl_due();
    sending = 0;
    sending_config = 0;
    if (free_tag_queue.size() > 0) begin
      int tag;
      bit with_sense;
      tag = free_tag_queue.pop_front();
      with_sense = free_tag_sense.pop_front();
      beats[0] = '0;
      beats[0][3:0]   = CPL_TASK;
      beats[0][15:4]  = 12'(tag);
      beats[0][23:16] = 8'h02;
      beats[0][25]    = with_sense;
      beats[0][63:32] = rand32();
      beats[1] = {rand64(), rand64()};
      beats[2] = {rand64(), rand64()};
      beat_total = with_sense ? 3 : 1;
      sending_task = -1;
      sending = 1;
    end else if (config_ready && (due < 0 || cfg_behind >= 0 || chance(cfg_first_pct))) begin
      config_t c;
      c = cfg_queue.pop_front();
      beats[0] = '0;
      beats[0][3:0]  = c.write ? CPL_CONFIG_WRITE : CPL_CONFIG_READ;
      beats[0][19:4] = c.address;
      if (c.write)
        beats[0][127:64] = c.data;
      else
        beats[0][35:20] = 16'(c.tag);
      beat_total = 1;
      sending_task = -1;
      sending_config = 1;
      sending = 1;
    end else if (due >= 0) begin
      int s;
      s = ftl_held[due];
      ius[s].due = NEVER;
      beats[0] = '0;
      beats[0][3:0]   = CPL_TASK;
      beats[0][15:4]  = 12'(ius[s].tag);
      beats[0][23:16] = ius[s].cpl_status;
      beats[0][24]    = ius[s].cpl_committed;
      beats[0][25]    = ius[s].cpl_sense;
      beats[0][63:32] = ius[s].cpl_residual;
      beats[1] = ius[s].sense[127:0];
      beats[2] = ius[s].sense[255:128];
      beat_total = ius[s].cpl_sense ? 3 : 1;
      sending_task = s;
      ftl_sending = s;
      ftl_sending_cycle = cycle;
      sending = 1;
    end
    beat_index = 0;
  endfunction

  function automatic void packet_done();
    if (sending_config) begin
      cfg_gap_seen = int'(cycle - cpl_end_cycle);
      cfg_armed = 0;
      if (beats[0][3:0] == CPL_CONFIG_WRITE)
        on_config_write_taken(beats[0][19:4]);
    end else begin
      cpl_end_cycle = cycle;
      cfg_armed = 1;
    end
    if (sending_task >= 0) begin
      foreach (ftl_held[i])
        if (ftl_held[i] == sending_task) begin
          ftl_held.delete(i);
          break;
        end
      on_completion(sending_task);
    end
    sending = 0;
    sending_task = -1;
    ftl_sending = -1;
  endfunction

  always @(posedge clk) begin
    if (!models_on || !rst_n) begin
      ftl_desc_ready <= 1'b0;
      ftl_cpl_valid  <= 1'b0;
      ftl_cpl_data   <= '0;
      sending = 0;
      sending_task = -1;
      desc_fresh = 1;
      desc_pending = 0;
      ready_cycles = 0;
      cpl_stall = 0;
      if (!models_on && junk_inputs) begin
        ftl_desc_ready <= chance(50);
        ftl_cpl_valid  <= chance(50);
        ftl_cpl_data   <= {rand64(), rand64()};
      end
      if (models_on) begin
        reset_cycles++;
        if (reset_cycles > 6 && (ftl_desc_valid !== 1'b0 || ftl_cpl_ready !== 1'b0))
          fail("descriptor valid or completion ready high during the fabric reset");
      end
    end else begin
      reset_cycles = 0;
      ready_cycles++;
      if ($isunknown(ftl_desc_valid))
        fail("descriptor valid unknown out of reset");

      // Descriptors
      if (desc_pending && (ftl_desc_valid !== 1'b1 || ftl_desc_data != desc_payload))
        fail("descriptor valid or data changed before the handshake");
      if (ftl_desc_valid === 1'b1 && desc_fresh) begin
        desc_first = cycle;
        if (latency_on && ftl_desc_data[3:0] == DESC_ABORT_END) begin
          int latency;
          latency = int'(cycle - 1 - (last_r_cycle + longint'(TMF_PARSE_DELAY)));
          if (latency > scan_latency_max)
            scan_latency_max = latency;
          if (verbose)
            $display("note: abort-end valid %0d cycles after the TMF left the parser", latency);
        end
      end
      if (ftl_desc_valid === 1'b1 && ftl_desc_ready) begin
        on_descriptor(ftl_desc_data, desc_first);
        desc_fresh = 1;
        desc_pending = 0;
      end else begin
        desc_fresh = ftl_desc_valid !== 1'b1;
        desc_pending = ftl_desc_valid === 1'b1;
      end
      desc_payload = ftl_desc_data;
      if (desc_ready_every > 0)
        ftl_desc_ready <= cycle % desc_ready_every == 0;
      else
        ftl_desc_ready <= chance(desc_ready_pct);

      // Completion link
      if (ftl_cpl_valid && ftl_cpl_ready === 1'b1) begin
        // The task completes, and its tag is free, once the first beat is taken
        if (beat_index == 0 && sending_task >= 0) begin
          tag_live.delete(ius[sending_task].tag);
          ius[sending_task].cpl_cycle = cycle;
        end
        beat_index++;
        cpl_stall = 0;
        if (beat_index == beat_total)
          packet_done();
      end else if (ftl_cpl_valid) begin
        cpl_stall++;
        // config reads and writes may stall the link; completions alone must not for long
        if (cpl_stall == 200)
          fail("completion link not ready for 200 cycles");
      end
      if (!sending && !chance(cpl_gap_pct))
        next_packet();
      if (sending) begin
        ftl_cpl_valid <= 1'b1;
        ftl_cpl_data  <= beats[beat_index];
      end else begin
        ftl_cpl_valid <= 1'b0;
      end
    end
  end

endmodule
