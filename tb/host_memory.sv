// ============================================================================
// host_memory.sv : AXI4 slave over the bench's host memory
// ============================================================================

module host_memory
  import pqi_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [63:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [63:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  typedef struct {
    bit [63:0] address;
    int        length;
    longint    due;
    bit        error;
  } burst_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
    bit         last;
  } beat_t;

  burst_t read_bursts  [$];
  burst_t write_bursts [$];
  beat_t  write_beats  [$];
  longint write_due    [$];
  bit [63:0] write_wb_address [$];   // write-back of each answered burst, 0 for none
  bit [31:0] write_wb_value   [$];
  bit [63:0] burst_wb_address;
  bit [31:0] burst_wb_value;
  int     read_beat;
  int     write_beat;
  int     ready_cycles;
  int     reset_cycles;

  // Previous cycle, for valid and payload stability
  bit         ar_pending;
  bit [75:0]  ar_payload;
  bit         aw_pending;
  bit [75:0]  aw_payload;
  bit         w_pending;
  bit [288:0] w_payload;
  bit         aw_fresh = 1;

  // ==========================================================================
  // Burst rules
  // ==========================================================================

  function automatic void check_burst(string channel, bit [63:0] address, int length, int id);
    bit [63:0] last_byte;
    last_byte = address + 64'((length + 1) * 32 - 1);
    if (id != 0)
      fail($sformatf("%s ID %0d, expected 0", channel, id));
    if (address[4:0] != 0)
      fail($sformatf("%s address %h not 32-byte aligned", channel, address));
    if (length > 2)
      fail($sformatf("%s length %0d beats at %h", channel, length + 1, address));
    if ((address >> 12) != (last_byte >> 12))
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, length + 1));
  endfunction

  function automatic void check_read_range(bit [63:0] address, int length);
    bit [63:0] page;
    int        q;
    bit [63:0] low;
    bit [63:0] high;
    page = address >> 12;
    if (!page_kind.exists(page) || page_kind[page] != PAGE_IQ) begin
      fail($sformatf("read at %h outside every IQ ring", address));
      return;
    end
    q = page_queue[page];
    low  = iq[q].base & ~64'h1F;
    high = (iq[q].base + 64'(iq[q].size * iq[q].esize) + 31) & ~64'h1F;
    if (!iq[q].enabled)
      fail($sformatf("read of disabled IQ %0d at %h", q, address));
    else if (address < low || address + 64'((length + 1) * 32) > high)
      fail($sformatf("read of %0d beats at %h crosses the end of IQ %0d ring", length + 1, address, q));
  endfunction

  // ==========================================================================
  // Write application
  // ==========================================================================

  function automatic void apply_beat(bit [63:0] address, beat_t beat);
    bit [31:0] word_strobes [bit [63:0]];
    bit [31:0] word_values  [bit [63:0]];
    string     why;
    bit        reported;
    reported = 0;
    for (int i = 0; i < 32; i++) begin
      bit [63:0] a;
      bit [63:0] page;
      if (!beat.strobe[i])
        continue;
      a = address + 64'(i);
      page = a >> 12;
      if (page_kind.exists(page) && page_kind[page] == PAGE_WB) begin
        bit [63:0] w;
        w = a & ~64'h3;
        if (!word_strobes.exists(w)) begin
          word_strobes[w] = 0;
          word_values[w]  = 0;
        end
        word_strobes[w][a[1:0]] = 1'b1;
        word_values[w][8*a[1:0] +: 8] = beat.data[8*i +: 8];
        continue;
      end
      if (!write_allowed(a, why)) begin
        if (!reported)
          fail($sformatf("%s (byte %h)", why, a));
        reported = 1;
        continue;
      end
      mem[a] = beat.data[8*i +: 8];
      wcount[a] = wcount.exists(a) ? wcount[a] + 1 : 8'd1;
    end
    foreach (word_strobes[w]) begin
      if (!wb_owner.exists(w))
        fail($sformatf("write at %h beside every write-back address", w));
      else if (word_strobes[w] != 4'hF)
        fail($sformatf("write-back at %h with byte strobes %b", w, word_strobes[w][3:0]));
      else begin
        on_write_back(w, word_values[w]);
        burst_wb_address = w;
        burst_wb_value   = word_values[w];
      end
    end
  endfunction

  function automatic void drain_writes();
    while (write_bursts.size() > 0 && write_beats.size() > 0) begin
      beat_t beat;
      beat = write_beats.pop_front();
      if (beat.last != (write_beat == write_bursts[0].length))
        fail($sformatf("W last %0d on beat %0d of a %0d-beat burst at %h",
                       beat.last, write_beat, write_bursts[0].length + 1, write_bursts[0].address));
      apply_beat(write_bursts[0].address + 64'(write_beat * 32), beat);
      write_beat++;
      if (write_beat > write_bursts[0].length) begin
        void'(write_bursts.pop_front());
        write_beat = 0;
        write_due.push_back(cycle + longint'(urange(blat_min, blat_max)));
        write_wb_address.push_back(burst_wb_address);
        write_wb_value.push_back(burst_wb_value);
        burst_wb_address = 0;
      end
    end
  endfunction

  function automatic void flush();
    read_bursts.delete();
    write_bursts.delete();
    write_beats.delete();
    write_due.delete();
    write_wb_address.delete();
    write_wb_value.delete();
    burst_wb_address = 0;
    read_beat = 0;
    write_beat = 0;
    ar_pending = 0;
    aw_pending = 0;
    w_pending = 0;
    aw_fresh = 1;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk) begin
    if (!models_on || !rst_n) begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rid     <= '0;
      axi_bid     <= '0;
      axi_rresp   <= '0;
      axi_bresp   <= '0;
      axi_rlast   <= 1'b0;
      axi_rdata   <= '0;
      flush();
      ready_cycles = 0;
      if (!models_on && junk_inputs) begin
        axi_arready <= chance(50);
        axi_awready <= chance(50);
        axi_wready  <= chance(50);
        axi_rvalid  <= chance(50);
        axi_bvalid  <= chance(50);
        axi_rlast   <= chance(50);
        axi_rdata   <= {8{rand32()}};
      end
      if (models_on) begin
        reset_cycles++;
        // no valid while the fabric reset holds, once it has reached the logic
        if (reset_cycles > 6 && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 ||
                                 axi_rready !== 1'b0 || axi_bready !== 1'b0))
          fail("AXI valid or ready high during the fabric reset");
      end
    end else begin
      reset_cycles = 0;
      ready_cycles++;
      if (ready_cycles > 8 && (axi_rready !== 1'b1 || axi_bready !== 1'b1))
        fail("axi_rready or axi_bready low out of reset");
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid}))
        fail("AXI valid unknown out of reset");

      // Read address
      if (ar_pending && (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr, axi_arlen} != ar_payload))
        fail("AR valid or payload changed before the handshake");
      if (axi_arvalid === 1'b1 && axi_arready) begin
        check_burst("AR", axi_araddr, int'(axi_arlen), int'(axi_arid));
        check_read_range(axi_araddr, int'(axi_arlen));
        read_bursts.push_back('{address: axi_araddr, length: int'(axi_arlen),
                                due: cycle + longint'(urange(rlat_min, rlat_max)), error: inject_rresp > 0});
        if (inject_rresp > 0)
          inject_rresp--;
        ar_pending = 0;
      end else begin
        ar_pending = axi_arvalid === 1'b1;
      end
      ar_payload = {axi_arid, axi_araddr, axi_arlen};

      // Read data
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
          last_r_cycle = cycle;
        end else begin
          read_beat++;
        end
      end
      if (!axi_rvalid || axi_rready === 1'b1) begin
        if (read_bursts.size() > 0 && read_bursts[0].due <= cycle && !chance(rgap_pct)) begin
          bit [255:0] data;
          bit [63:0]  a;
          a = read_bursts[0].address + 64'(read_beat * 32);
          for (int i = 0; i < 32; i++)
            data[8*i +: 8] = mem_read(a + 64'(i));
          axi_rvalid <= 1'b1;
          axi_rdata  <= data;
          axi_rid    <= '0;
          axi_rresp  <= read_bursts[0].error ? 2'b10 : 2'b00;
          axi_rlast  <= read_beat == read_bursts[0].length;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end

      // Write address
      if (aw_pending && (axi_awvalid !== 1'b1 || {axi_awid, axi_awaddr, axi_awlen} != aw_payload))
        fail("AW valid or payload changed before the handshake");
      if (axi_awvalid === 1'b1 && aw_fresh) begin
        bit [63:0] page;
        page = axi_awaddr >> 12;
        if (latency_on && latency_cpl >= 0 && page_kind.exists(page) && page_kind[page] == PAGE_OQ) begin
          int latency;
          latency = int'(cycle - 1 - latency_cpl);
          latency_samples++;
          if (latency > latency_max)
            latency_max = latency;
          if (verbose)
            $display("note: response write %0d cycles after its completion", latency);
          latency_cpl = -1;
        end
      end
      if (axi_awvalid === 1'b1 && axi_awready) begin
        bit [63:0] page;
        check_burst("AW", axi_awaddr, int'(axi_awlen), int'(axi_awid));
        page = axi_awaddr >> 12;
        if (measuring && page_kind.exists(page) && page_kind[page] == PAGE_OQ)
          response_times.push_back(cycle);
        write_bursts.push_back('{address: axi_awaddr, length: int'(axi_awlen), due: 0, error: 0});
        aw_pending = 0;
        aw_fresh = 1;
      end else begin
        aw_pending = axi_awvalid === 1'b1;
        aw_fresh = axi_awvalid !== 1'b1;
      end
      aw_payload = {axi_awid, axi_awaddr, axi_awlen};

      // Write data
      if (w_pending && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wstrb, axi_wlast} != w_payload))
        fail("W valid or payload changed before the handshake");
      if (axi_wvalid === 1'b1 && axi_wready) begin
        write_beats.push_back('{data: axi_wdata, strobe: axi_wstrb, last: axi_wlast});
        w_pending = 0;
      end else begin
        w_pending = axi_wvalid === 1'b1;
      end
      w_payload = {axi_wdata, axi_wstrb, axi_wlast};
      drain_writes();

      // Write response
      if (axi_bvalid && axi_bready === 1'b1) begin
        bit [63:0] wb_address;
        bit [31:0] wb_value;
        void'(write_due.pop_front());
        wb_address = write_wb_address.pop_front();
        wb_value   = write_wb_value.pop_front();
        if (wb_address != 0)
          on_write_response(wb_address, wb_value);
      end
      if (!axi_bvalid || axi_bready === 1'b1) begin
        if (write_due.size() > 0 && write_due[0] <= cycle) begin
          axi_bvalid <= 1'b1;
          axi_bid    <= '0;
          axi_bresp  <= inject_bresp > 0 ? 2'b10 : 2'b00;
          if (inject_bresp > 0)
            inject_bresp--;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      axi_arready <= chance(arready_pct);
      axi_awready <= chance(awready_pct);
      axi_wready  <= chance(wready_pct) && cycle >= wready_low_until;
    end
  end

endmodule
