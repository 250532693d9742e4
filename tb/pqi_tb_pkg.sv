// ============================================================================
// pqi_tb_pkg.sv : bench reference model, host state and scoreboard
// ============================================================================

package pqi_tb_pkg;

  import pqi_pkg::*;

  typedef class bench_model;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  // The bench leaves BANKS at the engine's default. The key write queue
  // check also builds it with +define+BENCH_BANKS=14.
`ifdef BENCH_BANKS
  localparam int     BANKS_DEFAULT = `BENCH_BANKS;
`else
  localparam int     BANKS_DEFAULT = 6;
`endif
  localparam int     TASK_SLOTS    = BANKS_DEFAULT * 256;
  localparam int     MAX_IU        = 24576;
  localparam int     NQ            = 64;
  localparam longint NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int KIND_COMMAND = 0;
  localparam int KIND_TMF     = 1;
  localparam int KIND_UNKNOWN = 2;

  // IU progress
  localparam int ST_QUEUED    = 0;   // written to the ring
  localparam int ST_FETCHED   = 1;   // descriptor or abort-start seen
  localparam int ST_COMPLETED = 2;   // completion sent, or abort-end seen
  localparam int ST_RESPONDED = 3;   // response read by the host
  localparam int ST_LOST      = 4;   // cleared by a fabric reset

  localparam int PAGE_NONE     = 0;
  localparam int PAGE_IQ       = 1;
  localparam int PAGE_OQ       = 2;
  localparam int PAGE_WB       = 3;

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint cycle;            // clk edges since time 0
  int     errors;
  int     notes;
  bit     models_on;        // set once the first reset has acted
  bit     fabric_reset;     // rst_n low
  bit     pcie_reset;       // pcie_rst_n low
  string  test_name = "workload";
  bit     verbose;

  function automatic void fail(string message);
    bench_model::fail(message);
  endfunction

  function automatic void note(string message);
    bench_model::note(message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that every simulator draws the same sequence
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    bench_model::seed_random(seed);
  endfunction

  function automatic bit [31:0] rand32();
    return bench_model::rand32();
  endfunction

  function automatic int urange(int low, int high);
    return bench_model::urange(low, high);
  endfunction

  function automatic bit chance(int percent);
    return bench_model::chance(percent);
  endfunction

  function automatic bit [63:0] rand64();
    return bench_model::rand64();
  endfunction

  // ==========================================================================
  // Knobs
  // ==========================================================================

  // AXI slave
  int  arready_pct   = 80;
  int  rgap_pct      = 15;
  int  rlat_min      = 3;
  int  rlat_max      = 20;
  int  awready_pct   = 80;
  int  wready_pct    = 80;
  int  blat_min      = 2;
  int  blat_max      = 16;
  int  inject_rresp;            // bursts left to answer with SLVERR
  int  inject_bresp;            // write responses left to answer with SLVERR
  longint wready_low_until = 0; // axi_wready held low before this cycle

  // FTL
  int  desc_ready_pct = 85;
  int  desc_ready_every;        // when set, ready for one cycle in every so many
  int  cpl_gap_pct    = 10;
  int  cpl_delay_min  = 20;
  int  cpl_delay_max  = 300;
  int  drop_pct       = 70;
  int  scan_cpl_pct   = 30;     // matching tasks completed during the scan
  int  drop_delay_min = 1;
  int  drop_delay_max = 60;
  int  sense_pct      = 20;
  int  committed_pct  = 30;
  int  bad_status_pct = 15;
  bit  ftl_hold;                // keep every new task until released
  bit  ftl_in_order;            // complete tasks in descriptor order
  longint ftl_last_due;
  int  cfg_first_pct  = 60;
  // When set, a configuration packet waits for a completion packet and is
  // taken exactly this many cycles after that completion's last beat
  int  cfg_behind     = -1;
  bit  cfg_armed;               // a completion has ended since the last packet
  longint cpl_end_cycle;        // last beat of the latest completion packet
  int  cfg_gap_seen   = -1;     // cycles from that beat to the configuration packet

  // Host
  int  irq_ready_pct  = 70;
  int  db_gap_pct     = 20;
  int  consume_pct    = 40;     // per cycle and queue

  // Error injection bookkeeping
  int  inject_key;              // 0 none, 1 single, 2 double: next allocation
  bit  drop_next;               // next IU placed is lost to a read error
  bit  junk_inputs;             // random inputs before the first reset
  int  inject_body;

  // ==========================================================================
  // Expected counters
  // ==========================================================================

  int exp_unknown;
  int exp_read_error;
  int exp_write_error;
  int exp_free_tag;
  int free_tag_queue [$];       // tags the FTL completes although free
  int free_tag_sense [$];
  int key_corrected_min;
  int key_uncorrectable_min;
  int body_corrected_min;
  int body_uncorrectable_min;

  // ==========================================================================
  // Host memory
  // ==========================================================================

  bit [7:0]  mem    [bit [63:0]];
  bit [7:0]  wcount [bit [63:0]];      // writes since the element was read
  int        page_kind  [bit [63:0]];
  int        page_queue [bit [63:0]];
  int        wb_owner   [bit [63:0]];  // code: queue for IQ, 100 + queue for OQ
  bit [63:0] next_page = 64'h0000_0001_0000_0000 >> 12;
  bit [63:0] wb_next   = 64'h0;

  function automatic bit [7:0] mem_read(bit [63:0] address);
    return bench_model::mem_read(address);
  endfunction

  // Ring memory: each ring owns whole pages; offset places the base inside
  // the first page so that chosen elements straddle a 4 KB boundary
  function automatic bit [63:0] alloc_ring(int kind, int queue, int bytes, int offset);
    return bench_model::alloc_ring(kind, queue, bytes, offset);
  endfunction

  function automatic bit [63:0] alloc_wb(int code);
    return bench_model::alloc_wb(code);
  endfunction

  // ==========================================================================
  // Queue contexts and host ring state
  // ==========================================================================

  typedef struct {
    bit [63:0] base;
    bit [63:0] wb;
    int        size;       // elements
    int        esize;      // bytes
    bit        enabled;
    int        coalesce;
    int        timeout;
    bit        irq_enable;
  } ring_t;

  ring_t iq [NQ];
  ring_t oq [NQ];

  int  iq_pi      [NQ];     // host producer index
  int  iq_ci      [NQ];     // last CI write-back
  int  iq_units   [NQ][$];  // IUs between CI and PI, ring order
  int  iq_expect  [NQ][$];  // IUs that owe a descriptor, fetch order
  int  iq_ring_seq[NQ];
  int  oq_ci      [NQ];     // host consumer index
  int  oq_ci_sent [NQ];     // CI last taken by the sideband
  int  oq_pi      [NQ];     // last PI write-back
  int  oq_unread  [NQ];     // published elements not yet consumed
  bit  oq_stall   [NQ];
  int  oq_count   [NQ];     // responses published since set-up
  int  oq_irqs    [NQ];
  int  owed       [NQ];     // fetched and not yet published
  bit  oq_full_seen[NQ];
  int  next_request[NQ];
  longint oq_last_publish[NQ];

  function automatic int ceil_div(int a, int b);
    return bench_model::ceil_div(a, b);
  endfunction

  function automatic int responses_elements(int q);
    return bench_model::responses_elements(q);
  endfunction

  function automatic int iq_free(int q);
    return bench_model::iq_free(q);
  endfunction

  function automatic int oq_free_host(int q);
    return bench_model::oq_free_host(q);
  endfunction

  function automatic bit [63:0] element_address(ring_t r, int index, int offset);
    return bench_model::element_address(r, index, offset);
  endfunction

  // ==========================================================================
  // IU table
  // ==========================================================================

  typedef struct {
    int          kind;
    int          queue;
    int          request;
    int          lun;
    bit [7:0]    lun_byte;
    int          direction;
    bit [31:0]   length;
    bit [63:0]   sgl;
    bit [31:0]   sgl_length;
    bit [127:0]  cdb;
    bit [7:0]    func;
    bit [15:0]   target;
    bit [7:0]    type_code;
    int          elements;
    int          start;
    int          state;
    int          ring_seq;
    longint      db_cycle;
    bit          expect_drop;
    // command
    int          tag;
    longint      desc_cycle;
    longint      cpl_cycle;
    longint      resp_cycle;
    bit [7:0]    cpl_status;
    bit [31:0]   cpl_residual;
    bit          cpl_committed;
    bit          cpl_sense;
    bit [255:0]  sense;
    bit          resp_aborted;
    bit          key_bad;
    bit          body_bad;
    longint      due;
    int          drop_tmf;
    // TMF
    int          entry;
    longint      start_seen;
    longint      end_seen;
    int          end_count;
    int          resp_without;
    int          resp_with;
  } iu_t;

  iu_t    ius [MAX_IU];
  int     iu_count;
  int     req_live [int];       // queue << 16 | request -> IU
  int     tag_live [int];       // tag -> IU
  int     tmf_list [$];         // TMFs in abort-start order
  int     entry_owner [32];
  int     active_tmf = -1;      // abort-start seen, abort-end not yet
  bit     cand [longint];       // TMF << 16 | task: candidate of the scan
  int     ftl_held [$];         // tasks the FTL holds
  longint ftl_min_due = NEVER;  // no held task is due before this
  int     ftl_sending = -1;     // task whose completion is on the link
  longint ftl_sending_cycle;

  function automatic longint live_key(int q, int request);
    return bench_model::live_key(q, request);
  endfunction

  function automatic int new_iu(int kind, int q);
    return bench_model::new_iu(kind, q);
  endfunction

  function automatic int alloc_request(int q);
    return bench_model::alloc_request(q);
  endfunction

  // --------------------------------------------------------------------------
  // IU images
  // --------------------------------------------------------------------------

  function automatic bit [511:0] iu_image(int s);
    return bench_model::iu_image(s);
  endfunction

  function automatic void write_iu(int s);
    bench_model::write_iu(s);
  endfunction

  function automatic int place_iu(int s);
    return bench_model::place_iu(s);
  endfunction

  function automatic int elements_for(int q, int bytes);
    return bench_model::elements_for(q, bytes);
  endfunction

  // Command IU; returns the IU number or -1 when the ring has no room
  function automatic int submit_command(int q, int lun);
    return bench_model::submit_command(q, lun);
  endfunction

  function automatic int submit_tmf(int q, int lun, bit [7:0] func, int target);
    return bench_model::submit_tmf(q, lun, func, target);
  endfunction

  function automatic int submit_unknown(int q, bit [7:0] type_code);
    return bench_model::submit_unknown(q, type_code);
  endfunction

  // An in-use request of queue q on LUN lun, for ABORT TASK; -1 if none
  function automatic int pick_target(int q, int lun);
    return bench_model::pick_target(q, lun);
  endfunction

  // ==========================================================================
  // Doorbells and configuration packets
  // ==========================================================================

  typedef struct {
    bit outbound;
    int queue;
    int index;
    int seq;
  } doorbell_t;

  doorbell_t db_queue [$];
  int        db_seq;
  longint    last_db_cycle;
  realtime   last_db_time;

  function automatic void ring_iq(int q);
    bench_model::ring_iq(q);
  endfunction

  function automatic void ring_oq(int q);
    bench_model::ring_oq(q);
  endfunction

  function automatic void doorbell_taken(doorbell_t d);
    bench_model::doorbell_taken(d);
  endfunction

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [63:0] data;
    int        tag;
  } config_t;

  config_t   cfg_queue [$];
  int        rb_next_tag;
  bit        rb_done    [int];
  bit [63:0] rb_data    [int];
  int        rb_address [int];
  bit [63:0] rb_expect  [int];
  bit [63:0] rb_mask    [int];   // bits compared

  function automatic void cfg_write(bit [15:0] address, bit [63:0] data);
    bench_model::cfg_write(address, data);
  endfunction

  function automatic int cfg_read(bit [15:0] address);
    return bench_model::cfg_read(address);
  endfunction

  function automatic int cfg_read_expect(bit [15:0] address, bit [63:0] value, bit [63:0] mask);
    return bench_model::cfg_read_expect(address, value, mask);
  endfunction

  function automatic bit [255:0] ring_word(ring_t r, bit outbound);
    return bench_model::ring_word(r, outbound);
  endfunction

  // Context write: words 0, 1 and 3, then word 2, which resets the indices
  function automatic void write_context(int q, bit outbound);
    bench_model::write_context(q, outbound);
  endfunction

  // ==========================================================================
  // Measurements
  // ==========================================================================

  bit     measuring;
  longint command_times [$];
  longint response_times [$];
  bit     latency_on;
  longint latency_cpl = -1;
  int     latency_max = -1;
  int     latency_samples;
  longint last_r_cycle;
  longint scan_duration_max;
  longint scan_duration_min = NEVER;
  int     scan_count;
  int     scan_latency_max = -1;
  int     case3_seen;
  int     case2_seen;
  int     during_scan_cpl;

  // ==========================================================================
  // Reference model: criteria
  // ==========================================================================

  // What the engine matches, including keys that it can't decode
  // Unknown function codes act as CLEAR TASK SET, and either code may be
  // reported back
  function automatic bit function_ok(bit [7:0] seen, bit [7:0] sent);
    return bench_model::function_ok(seen, sent);
  endfunction

  function automatic bit engine_matches(int t, int s);
    return bench_model::engine_matches(t, s);
  endfunction

  function automatic bit criteria_match(int t, int s);
    return bench_model::criteria_match(t, s);
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  function automatic void owed_check(int q);
    bench_model::owed_check(q);
  endfunction

  function automatic void set_due(int s, longint due);
    bench_model::set_due(s, due);
  endfunction

  function automatic void ftl_schedule(int s);
    bench_model::ftl_schedule(s);
  endfunction

  function automatic void on_command_descriptor(bit [255:0] d, longint first_seen);
    bench_model::on_command_descriptor(d, first_seen);
  endfunction

  function automatic void on_abort_start(bit [255:0] d, longint first_seen);
    bench_model::on_abort_start(d, first_seen);
  endfunction

  function automatic void on_abort_end(bit [255:0] d, longint first_seen);
    bench_model::on_abort_end(d, first_seen);
  endfunction

  function automatic void on_read_back(bit [255:0] d);
    bench_model::on_read_back(d);
  endfunction

  function automatic void on_descriptor(bit [255:0] d, longint first_seen);
    bench_model::on_descriptor(d, first_seen);
  endfunction

  // ==========================================================================
  // FTL completions
  // ==========================================================================

  // Next due task of the FTL, or -1
  function automatic int ftl_due();
    return bench_model::ftl_due();
  endfunction

  function automatic void ftl_release_bank(int bank);
    bench_model::ftl_release_bank(bank);
  endfunction

  function automatic void ftl_release_all(int spread);
    bench_model::ftl_release_all(spread);
  endfunction

  function automatic void ftl_release_some(int percent, int spread);
    bench_model::ftl_release_some(percent, spread);
  endfunction

  function automatic void on_completion(int s);
    bench_model::on_completion(s);
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  function automatic void on_command_response(int q, bit [511:0] b);
    bench_model::on_command_response(q, b);
  endfunction

  function automatic void on_tmf_response(int q, bit [511:0] b);
    bench_model::on_tmf_response(q, b);
  endfunction

  // PI write-back: every element between the old and new PI holds whole
  // responses, each byte of which was written exactly once
  function automatic void on_oq_pi(int q, int value);
    bench_model::on_oq_pi(q, value);
  endfunction

  // CI write-back: moves over whole IUs that the host wrote
  function automatic void on_iq_ci(int q, int value);
    bench_model::on_iq_ci(q, value);
  endfunction

  function automatic void on_write_back(bit [63:0] address, bit [31:0] value);
    bench_model::on_write_back(address, value);
  endfunction

  // One byte of a write beat: returns 0 if it may not be written
  function automatic bit write_allowed(bit [63:0] a, output string why);
    return bench_model::write_allowed(a, why);
  endfunction

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  bit     irq_check = 1;
  longint fabric_reset_cycle = -100;
  longint irq_last [NQ];
  int     irq_since [NQ];
  longint irq_raised [NQ];      // first cycle of the latest interrupt at the sideband

  // PI write-backs that the bridge has answered on the B channel
  int     oq_pi_acked  [NQ];
  int     oq_acked     [NQ];    // responses covered by those write-backs
  longint oq_ack_cycle [NQ];
  longint oq_reset_cycle [NQ];

  function automatic void on_irq(int vector);
    bench_model::on_irq(vector);
  endfunction

  // Every interrupt needs a response of its own whose PI write-back has
  // had its write response, because the count restarts at each interrupt
  function automatic void on_irq_raised(int vector);
    bench_model::on_irq_raised(vector);
  endfunction

  function automatic void on_write_response(bit [63:0] address, bit [31:0] value);
    bench_model::on_write_response(address, value);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void model_fabric_reset();
    bench_model::model_fabric_reset();
  endfunction

  // Word-2 write of a context: indices start again at zero
  function automatic void on_config_write_taken(bit [15:0] address);
    bench_model::on_config_write_taken(address);
  endfunction

  function automatic void model_context_reset(int q, bit outbound);
    bench_model::model_context_reset(q, outbound);
  endfunction

  // ==========================================================================
  // Idle and final checks
  // ==========================================================================

  function automatic bit is_idle();
    return bench_model::is_idle();
  endfunction

  function automatic void report_pending();
    bench_model::report_pending();
  endfunction

  // TMF outcome: aborted responses, counts, and the abort-end count
  function automatic void check_tmfs();
    bench_model::check_tmfs();
  endfunction

  function automatic void final_check();
    bench_model::final_check();
  endfunction

  // With the engine idle: interrupts against coalescing
  function automatic void check_interrupts();
    bench_model::check_interrupts();
  endfunction

  // ==========================================================================
  // Model procedures
  // ==========================================================================

  // Methods of a class are compiled once and called, not copied into every
  // caller as package functions are, which keeps the bench quick to build
  class bench_model;

    static function void fail(string message);
      errors++;
      if (errors <= 40 || verbose)
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
      else if (errors == 41)
        $display("BENCH FAIL: further errors not printed");
    endfunction

    static function void note(string message);
      notes++;
      if (verbose)
        $display("note: cycle %0d: %s", cycle, message);
    endfunction

    static function void seed_random(int unsigned seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5DEE_CE66, seed};
      repeat (8)
        void'(rand32());
    endfunction

    static function bit [31:0] rand32();
      bit [63:0] x;
      x = rng_state;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      rng_state = x;
      x = x * 64'h2545_F491_4F6C_DD1D;
      return x[63:32];
    endfunction

    static function int urange(int low, int high);
      if (high <= low)
        return low;
      return low + int'(rand32() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    static function bit [63:0] rand64();
      return {rand32(), rand32()};
    endfunction

    static function bit [7:0] mem_read(bit [63:0] address);
      if (mem.exists(address))
        return mem[address];
      return 8'(address[7:0] * 8'd37 + 8'd5);
    endfunction

    static function bit [63:0] alloc_ring(int kind, int queue, int bytes, int offset);
      bit [63:0] base;
      int        pages;
      base  = (next_page << 12) + 64'(offset);
      pages = (offset + bytes + 4095) / 4096;
      for (int p = 0; p < pages; p++) begin
        page_kind [next_page + 64'(p)] = kind;
        page_queue[next_page + 64'(p)] = queue;
      end
      next_page = next_page + 64'(pages) + 1;
      return base;
    endfunction

    static function bit [63:0] alloc_wb(int code);
      bit [63:0] address;
      if (wb_next == 0 || wb_next[11:0] == 12'h000) begin
        wb_next = next_page << 12;
        page_kind [next_page] = PAGE_WB;
        page_queue[next_page] = -1;
        next_page++;
      end
      // one write-back per 32-byte line, at a random word of the line
      address = wb_next + 64'(4 * urange(0, 7));
      wb_next = wb_next + 32;
      wb_owner[address] = code;
      return address;
    endfunction

    static function int ceil_div(int a, int b);
      return (a + b - 1) / b;
    endfunction

    static function int responses_elements(int q);
      return (oq[q].esize >= 64) ? 1 : (64 + oq[q].esize - 1) / oq[q].esize;
    endfunction

    static function int iq_free(int q);
      return iq[q].size - 1 - ((iq_pi[q] - iq_ci[q] + iq[q].size) % iq[q].size);
    endfunction

    static function int oq_free_host(int q);
      return oq[q].size - 1 - ((oq_pi[q] - oq_ci_sent[q] + oq[q].size) % oq[q].size);
    endfunction

    static function bit [63:0] element_address(ring_t r, int index, int offset);
      return r.base + 64'(index % r.size) * 64'(r.esize) + 64'(offset);
    endfunction

    static function longint live_key(int q, int request);
      return longint'(q) * 65536 + longint'(request);
    endfunction

    static function int new_iu(int kind, int q);
      int s;
      if (iu_count >= MAX_IU) begin
        fail("bench IU table full");
        $finish;
      end
      s = iu_count++;
      ius[s]              = '{default: 0};
      ius[s].kind         = kind;
      ius[s].queue        = q;
      ius[s].state        = ST_QUEUED;
      ius[s].ring_seq     = -1;
      ius[s].db_cycle     = NEVER;
      ius[s].desc_cycle   = NEVER;
      ius[s].cpl_cycle    = NEVER;
      ius[s].resp_cycle   = NEVER;
      ius[s].due          = NEVER;
      ius[s].drop_tmf     = -1;
      ius[s].tag          = -1;
      ius[s].entry        = -1;
      ius[s].start_seen   = NEVER;
      ius[s].end_seen     = NEVER;
      ius[s].end_count    = -1;
      return s;
    endfunction

    static function int alloc_request(int q);
      for (int tries = 0; tries < 65536; tries++) begin
        int r;
        r = next_request[q];
        next_request[q] = (next_request[q] + 1 + int'(rand32() % 3)) % 65536;
        if (!req_live.exists(live_key(q, r)))
          return r;
      end
      return -1;
    endfunction

    static function bit [511:0] iu_image(int s);
      bit [511:0] b;
      for (int i = 0; i < 16; i++)
        b[32*i +: 32] = rand32();
      b[15:8] = 8'h00;
      case (ius[s].kind)
        KIND_COMMAND: begin
          b[7:0]     = IU_COMMAND;
          b[31:16]   = 16'd60;
          b[47:32]   = 16'(ius[s].request);
          b[55:48]   = ius[s].lun_byte;
          b[63:56]   = 8'(ius[s].direction);
          b[95:64]   = ius[s].length;
          b[255:128] = ius[s].cdb;
          b[319:256] = ius[s].sgl;
          b[351:320] = ius[s].sgl_length;
        end
        KIND_TMF: begin
          b[7:0]     = IU_TMF;
          b[31:16]   = 16'd28;
          b[47:32]   = 16'(ius[s].request);
          b[55:48]   = ius[s].lun_byte;
          b[63:56]   = ius[s].func;
          b[79:64]   = ius[s].target;
        end
        default: begin
          b[7:0]     = ius[s].type_code;
        end
      endcase
      return b;
    endfunction

    static function void write_iu(int s);
      int         q;
      int         bytes;
      bit [511:0] image;
      q = ius[s].queue;
      image = iu_image(s);
      bytes = (ius[s].kind == KIND_COMMAND) ? 64 : (ius[s].kind == KIND_TMF) ? 32 : iq[q].esize;
      if (bytes > 64)
        bytes = 64;
      for (int j = 0; j < ius[s].elements * iq[q].esize; j++) begin
        bit [63:0] a;
        a = element_address(iq[q], ius[s].start + j / iq[q].esize, j % iq[q].esize);
        begin
          bit [31:0] junk;
          junk = rand32();
          mem[a] = (j < bytes) ? image[8*j +: 8] : junk[7:0];
        end
      end
    endfunction

    static function int place_iu(int s);
      int q;
      q = ius[s].queue;
      if (!iq[q].enabled || iq_free(q) < ius[s].elements)
        return -1;
      ius[s].start = iq_pi[q];
      if (drop_next && ius[s].kind != KIND_UNKNOWN) begin
        ius[s].expect_drop = 1;
        drop_next = 0;
        exp_read_error++;
      end
      write_iu(s);
      iq_pi[q] = (iq_pi[q] + ius[s].elements) % iq[q].size;
      iq_units[q].push_back(s);
      if (ius[s].kind != KIND_UNKNOWN && !ius[s].expect_drop)
        iq_expect[q].push_back(s);
      if (ius[s].kind != KIND_UNKNOWN && !ius[s].expect_drop)
        req_live[live_key(q, ius[s].request)] = s;
      return s;
    endfunction

    static function int elements_for(int q, int bytes);
      return (bytes + iq[q].esize - 1) / iq[q].esize;
    endfunction

    static function int submit_command(int q, int lun);
      int s;
      int r;
      if (!iq[q].enabled || iq_free(q) < elements_for(q, 64) || iu_count >= MAX_IU - 1)
        return -1;
      r = alloc_request(q);
      if (r < 0)
        return -1;
      s = new_iu(KIND_COMMAND, q);
      ius[s].request    = r;
      ius[s].lun        = lun;
      ius[s].lun_byte   = {3'(rand32()), 5'(lun)};
      ius[s].direction  = urange(0, 2);
      ius[s].length     = rand32();
      ius[s].sgl        = rand64();
      ius[s].sgl_length = rand32();
      ius[s].cdb        = {rand64(), 8'(q), 24'hC0DE5A, 32'(s)};
      ius[s].elements   = elements_for(q, 64);
      return place_iu(s);
    endfunction

    static function int submit_tmf(int q, int lun, bit [7:0] func, int target);
      int s;
      int r;
      if (!iq[q].enabled || iq_free(q) < elements_for(q, 32) || iu_count >= MAX_IU - 1)
        return -1;
      r = alloc_request(q);
      if (r < 0)
        return -1;
      s = new_iu(KIND_TMF, q);
      ius[s].request  = r;
      ius[s].lun      = lun;
      ius[s].lun_byte = {3'(rand32()), 5'(lun)};
      ius[s].func     = func;
      ius[s].target   = 16'(target);
      ius[s].elements = elements_for(q, 32);
      return place_iu(s);
    endfunction

    static function int submit_unknown(int q, bit [7:0] type_code);
      int s;
      if (!iq[q].enabled || iq_free(q) < 1)
        return -1;
      s = new_iu(KIND_UNKNOWN, q);
      ius[s].type_code   = type_code;
      ius[s].elements    = 1;
      ius[s].expect_drop = 1;
      exp_unknown++;
      return place_iu(s);
    endfunction

    static function int pick_target(int q, int lun);
      int found[$];
      foreach (req_live[k]) begin
        int s;
        s = req_live[k];
        if (ius[s].kind == KIND_COMMAND && ius[s].queue == q && ius[s].lun == lun &&
            ius[s].state < ST_COMPLETED)
          found.push_back(ius[s].request);
      end
      if (found.size() == 0)
        return -1;
      return found[urange(0, found.size() - 1)];
    endfunction

    static function void ring_iq(int q);
      db_seq++;
      for (int i = 0; i < iq_units[q].size(); i++)
        if (ius[iq_units[q][i]].ring_seq < 0)
          ius[iq_units[q][i]].ring_seq = db_seq;
      db_queue.push_back('{outbound: 0, queue: q, index: iq_pi[q], seq: db_seq});
    endfunction

    static function void ring_oq(int q);
      db_queue.push_back('{outbound: 1, queue: q, index: oq_ci[q], seq: 0});
    endfunction

    static function void doorbell_taken(doorbell_t d);
      last_db_cycle = cycle;
      last_db_time  = $realtime;
      if (d.outbound) begin
        oq_ci_sent[d.queue] = d.index;
      end else begin
        for (int i = 0; i < iq_units[d.queue].size(); i++) begin
          int s;
          s = iq_units[d.queue][i];
          if (ius[s].ring_seq >= 0 && ius[s].ring_seq <= d.seq && ius[s].db_cycle == NEVER)
            ius[s].db_cycle = cycle;
        end
      end
    endfunction

    static function void cfg_write(bit [15:0] address, bit [63:0] data);
      cfg_queue.push_back('{write: 1, address: address, data: data, tag: 0});
    endfunction

    static function int cfg_read(bit [15:0] address);
      int t;
      t = rb_next_tag;
      rb_next_tag = (rb_next_tag + 1) % 65536;
      rb_done.delete(t);
      rb_mask.delete(t);
      rb_address[t] = address;
      cfg_queue.push_back('{write: 0, address: address, data: 0, tag: t});
      return t;
    endfunction

    static function int cfg_read_expect(bit [15:0] address, bit [63:0] value, bit [63:0] mask);
      int t;
      t = cfg_read(address);
      rb_expect[t] = value;
      rb_mask[t]   = mask;
      return t;
    endfunction

    static function bit [255:0] ring_word(ring_t r, bit outbound);
      bit [255:0] w;
      w = '0;
      w[CTX_BASE +: 64]        = r.base;
      w[CTX_WRITE_BACK +: 64]  = r.wb;
      w[CTX_LAST_INDEX +: 12]  = 12'(r.size - 1);
      w[CTX_ELEMENT_SIZE +: 4] = 4'(r.esize / 16);
      w[CTX_ENABLE]            = r.enabled;
      if (outbound) begin
        w[CTX_COALESCE_CNT +: 8]  = 8'(r.coalesce);
        w[CTX_COALESCE_TMO +: 16] = 16'(r.timeout);
        w[CTX_IRQ_ENABLE]         = r.irq_enable;
      end
      return w;
    endfunction

    static function void write_context(int q, bit outbound);
      bit [255:0] w;
      bit [15:0]  a;
      w = ring_word(outbound ? oq[q] : iq[q], outbound);
      a = (outbound ? CFG_OQ_CONTEXT : CFG_IQ_CONTEXT) + 16'(q * 4);
      cfg_write(a + 0, w[63:0]);
      cfg_write(a + 1, w[127:64]);
      cfg_write(a + 3, w[255:192]);
      cfg_write(a + 2, w[191:128]);
    endfunction

    static function bit function_ok(bit [7:0] seen, bit [7:0] sent);
      if (seen == sent)
        return 1;
      return seen == TMF_CLEAR_TASK_SET && sent != TMF_ABORT_TASK && sent != TMF_ABORT_TASK_SET &&
             sent != TMF_LUN_RESET;
    endfunction

    static function bit engine_matches(int t, int s);
      if (ius[s].key_bad)
        return 1;
      return criteria_match(t, s);
    endfunction

    static function bit criteria_match(int t, int s);
      if (ius[s].lun != ius[t].lun)
        return 0;
      case (ius[t].func)
        TMF_ABORT_TASK:
          return ius[s].queue == ius[t].queue && ius[s].request == int'(ius[t].target);
        TMF_ABORT_TASK_SET:
          return ius[s].queue == ius[t].queue;
        default:
          return 1;
      endcase
    endfunction

    static function void owed_check(int q);
      int n;
      n = responses_elements(q);
      if (owed[q] * n > oq_free_host(q))
        fail($sformatf("OQ %0d: %0d responses owed need %0d elements, only %0d free (outbound admission)",
                       q, owed[q], owed[q] * n, oq_free_host(q)));
    endfunction

    static function void set_due(int s, longint due);
      ius[s].due = due;
      if (due < ftl_min_due)
        ftl_min_due = due;
    endfunction

    static function void ftl_schedule(int s);
      ius[s].cpl_status    = chance(bad_status_pct) ? 8'h02 : 8'h00;
      ius[s].cpl_residual  = chance(50) ? 32'h0 : rand32();
      ius[s].cpl_committed = chance(committed_pct);
      ius[s].cpl_sense     = chance(sense_pct);
      ius[s].sense         = ius[s].cpl_sense ? {rand64(), rand64(), rand64(), rand64()} : '0;
      if (ftl_hold) begin
        set_due(s, NEVER);
      end else begin
        longint due;
        due = cycle + longint'(urange(cpl_delay_min, cpl_delay_max));
        if (ftl_in_order && due < ftl_last_due)
          due = ftl_last_due;
        ftl_last_due = due;
        set_due(s, due);
      end
      ftl_held.push_back(s);
    endfunction

    static function void on_command_descriptor(bit [255:0] d, longint first_seen);
      int s;
      int q;
      int tag;
      s = int'(d[128 +: 32]);
      if (d[128 +: 32] >= 32'(iu_count) || ius[s].kind != KIND_COMMAND || ius[s].cdb != d[255:128]) begin
        fail($sformatf("command descriptor with an unknown CDB %h", d[255:128]));
        return;
      end
      q = ius[s].queue;
      if (ius[s].state != ST_QUEUED) begin
        fail($sformatf("IU %0d (IQ %0d request %0d): second command descriptor", s, q, ius[s].request));
        return;
      end
      if (iq_expect[q].size() == 0 || iq_expect[q][0] != s) begin
        fail($sformatf("IU %0d (IQ %0d request %0d): descriptor out of fetch order, expected IU %0d",
                       s, q, ius[s].request, iq_expect[q].size() ? iq_expect[q][0] : -1));
        // IUs skipped over are reported once, as lost
        for (int i = 0; i < iq_expect[q].size(); i++)
          if (iq_expect[q][i] == s) begin
            for (int k = 0; k < i; k++) begin
              fail($sformatf("IU %0d (IQ %0d request %0d): consumed without a descriptor",
                             iq_expect[q][0], q, ius[iq_expect[q][0]].request));
              ius[iq_expect[q][0]].state = ST_LOST;
              req_live.delete(live_key(q, ius[iq_expect[q][0]].request));
              void'(iq_expect[q].pop_front());
            end
            void'(iq_expect[q].pop_front());
            break;
          end
      end else begin
        void'(iq_expect[q].pop_front());
      end
      tag = int'(d[15:4]);
      if (verbose)
        $display("note: cycle %0d: descriptor IU %0d IQ %0d request %0d tag %03h", cycle, s, q, ius[s].request, tag);
      if (d[20:16] != 5'(ius[s].lun) || d[22:21] != 2'(ius[s].direction) ||
          d[63:32] != ius[s].length || d[127:64] != ius[s].sgl || d[31:23] != 0)
        fail($sformatf("IU %0d: command descriptor fields %h", s, d[127:0]));
      if (tag[11:8] >= BANKS_DEFAULT)
        fail($sformatf("IU %0d: task tag %03h names bank %0d of %0d", s, tag, tag[11:8], BANKS_DEFAULT));
      // DR-14: a slot is never handed out twice
      if (tag_live.exists(tag))
        fail($sformatf("IU %0d: task tag %03h already held by IU %0d (allocated at cycle %0d, dropped for %0d, on the completion link %0d since cycle %0d, sense beats %0d)",
                       s, tag, tag_live[tag], ius[tag_live[tag]].desc_cycle, ius[tag_live[tag]].drop_tmf,
                       ftl_sending == tag_live[tag], ftl_sending_cycle, ius[tag_live[tag]].cpl_sense));
      tag_live[tag]     = s;
      ius[s].tag        = tag;
      ius[s].state      = ST_FETCHED;
      ius[s].desc_cycle = first_seen;
      if (inject_key != 0) begin
        ius[s].key_bad = (inject_key == 2);
        if (inject_key == 1)
          key_corrected_min++;
        else
          key_uncorrectable_min++;
        inject_key = 0;
      end
      if (inject_body != 0) begin
        ius[s].body_bad = (inject_body == 2);
        if (inject_body == 1)
          body_corrected_min++;
        else
          body_uncorrectable_min++;
        inject_body = 0;
      end
      owed[q]++;
      owed_check(q);
      if (measuring)
        command_times.push_back(first_seen);
      ftl_schedule(s);
    endfunction

    static function void on_abort_start(bit [255:0] d, longint first_seen);
      int q;
      int t;
      int entry;
      q = int'(d[34:29]);
      entry = int'(d[8:4]);
      if (iq_expect[q].size() == 0 || ius[iq_expect[q][0]].kind != KIND_TMF) begin
        fail($sformatf("abort-start for IQ %0d with no TMF next in its fetch order", q));
        return;
      end
      t = iq_expect[q].pop_front();
      if (verbose)
        $display("note: cycle %0d: abort-start TMF %0d IQ %0d entry %0d", cycle, t, q, entry);
      if (!function_ok(d[23:16], ius[t].func) || d[28:24] != 5'(ius[t].lun) ||
          (ius[t].func == TMF_ABORT_TASK && d[50:35] != ius[t].target) ||
          d[255:51] != 0 || d[15:9] != 0)
        fail($sformatf("TMF %0d (IQ %0d): abort-start fields %h", t, q, d[63:0]));
      // one TMF at a time, the next only when the last has drained
      if (active_tmf >= 0)
        fail($sformatf("TMF %0d starts while TMF %0d has not ended its scan", t, active_tmf));
      foreach (ftl_held[i])
        if (ius[ftl_held[i]].drop_tmf >= 0)
          fail($sformatf("TMF %0d starts while task %03h dropped for TMF %0d has not completed",
                         t, ius[ftl_held[i]].tag, ius[ftl_held[i]].drop_tmf));
      if (entry_owner[entry] >= 0)
        fail($sformatf("TMF %0d: table entry %0d still used by TMF %0d", t, entry, entry_owner[entry]));
      entry_owner[entry]  = t;
      ius[t].entry        = entry;
      ius[t].state        = ST_FETCHED;
      ius[t].start_seen   = first_seen;
      active_tmf          = t;
      tmf_list.push_back(t);
      owed[q]++;
      owed_check(q);

      // Candidates: allocated before the scan start, matching, and not
      // completed before the TMF was rung
      for (int s = 0; s < iu_count; s++)
        if (ius[s].kind == KIND_COMMAND && ius[s].desc_cycle != NEVER && ius[s].state != ST_LOST &&
            ius[s].cpl_cycle >= ius[t].db_cycle && engine_matches(t, s))
          cand[longint'(t) * 65536 + longint'(s)] = 1;

      // FTL: drop matching held tasks (DR-08: only those held now)
      foreach (ftl_held[i]) begin
        int s;
        s = ftl_held[i];
        if (ius[s].drop_tmf < 0 && criteria_match(t, s)) begin
          if (chance(drop_pct)) begin
            ius[s].drop_tmf = t;
            ius[s].due      = NEVER;
            if (ius[s].tag[7:0] == 8'hFF)
              case2_seen++;
          end else if (chance(scan_cpl_pct)) begin
            set_due(s, cycle + longint'(urange(0, 280)));
          end
        end
      end
    endfunction

    static function void on_abort_end(bit [255:0] d, longint first_seen);
      int t;
      int entry;
      entry = int'(d[8:4]);
      t = entry_owner[entry];
      if (t < 0 || t != active_tmf) begin
        fail($sformatf("abort-end for table entry %0d with no scan running", entry));
        return;
      end
      if (!function_ok(d[23:16], ius[t].func) || d[31:24] != 0 || d[255:44] != 0 || d[15:9] != 0)
        fail($sformatf("TMF %0d: abort-end fields %h", t, d[63:0]));
      ius[t].end_seen  = first_seen;
      if (verbose)
        $display("note: cycle %0d: abort-end TMF %0d count %0d", cycle, t, d[43:32]);
      ius[t].end_count = int'(d[43:32]);
      active_tmf       = -1;

      // The response may already have been written
      if (ius[t].state == ST_RESPONDED)
        entry_owner[entry] = -1;
      else
        ius[t].state = ST_COMPLETED;

      scan_count++;
      if (first_seen - ius[t].start_seen > scan_duration_max)
        scan_duration_max = first_seen - ius[t].start_seen;
      if (first_seen - ius[t].start_seen < scan_duration_min)
        scan_duration_min = first_seen - ius[t].start_seen;
      // D9: dropped tasks complete only now
      foreach (ftl_held[i]) begin
        int s;
        s = ftl_held[i];
        if (ius[s].drop_tmf == t)
          set_due(s, cycle + longint'(urange(drop_delay_min, drop_delay_max)));
      end
    endfunction

    static function void on_read_back(bit [255:0] d);
      int t;
      t = int'(d[35:20]);
      if (!rb_address.exists(t) || rb_done.exists(t)) begin
        fail($sformatf("read-back with unexpected tag %0d", t));
        return;
      end
      if (d[19:4] != 16'(rb_address[t]) || d[63:36] != 0 || d[255:128] != 0)
        fail($sformatf("read-back tag %0d: address %h, expected %h", t, d[19:4], 16'(rb_address[t])));
      rb_done[t] = 1;
      rb_data[t] = d[127:64];
      if (rb_mask.exists(t) && ((d[127:64] ^ rb_expect[t]) & rb_mask[t]) != 0)
        fail($sformatf("register %03h reads %h, expected %h (mask %h)",
                       rb_address[t], d[127:64], rb_expect[t], rb_mask[t]));
    endfunction

    static function void on_descriptor(bit [255:0] d, longint first_seen);
      case (d[3:0])
        DESC_COMMAND:     on_command_descriptor(d, first_seen);
        DESC_ABORT_START: on_abort_start(d, first_seen);
        DESC_ABORT_END:   on_abort_end(d, first_seen);
        DESC_READ_BACK:   on_read_back(d);
        default:          fail($sformatf("descriptor of unknown type %0d", d[3:0]));
      endcase
    endfunction

    static function int ftl_due();
      int     found;
      longint lowest;
      if (cycle < ftl_min_due)
        return -1;
      found = -1;
      lowest = NEVER;
      foreach (ftl_held[i]) begin
        longint due;
        due = ius[ftl_held[i]].due;
        if (found < 0 && due <= cycle)
          found = i;
        else if (due < lowest)
          lowest = due;
      end
      ftl_min_due = found >= 0 ? cycle : lowest;
      return found;
    endfunction

    static function void ftl_release_bank(int bank);
      foreach (ftl_held[i])
        if (ius[ftl_held[i]].tag[11:8] == bank && ius[ftl_held[i]].drop_tmf < 0)
          set_due(ftl_held[i], cycle + longint'(urange(1, 200)));
    endfunction

    static function void ftl_release_all(int spread);
      foreach (ftl_held[i])
        if (ius[ftl_held[i]].drop_tmf < 0 || ius[ius[ftl_held[i]].drop_tmf].end_seen != NEVER)
          set_due(ftl_held[i], cycle + longint'(urange(1, spread)));
    endfunction

    static function void ftl_release_some(int percent, int spread);
      foreach (ftl_held[i])
        if (ius[ftl_held[i]].drop_tmf < 0 && ius[ftl_held[i]].due == NEVER && chance(percent))
          set_due(ftl_held[i], cycle + longint'(urange(1, spread)));
    endfunction

    static function void on_completion(int s);
      if (verbose)
        $display("note: cycle %0d: completion IU %0d tag %03h", cycle, s, ius[s].tag);
      ius[s].state     = ST_COMPLETED;
      // the engine may have given the tag to a new task since the first beat
      if (tag_live.exists(ius[s].tag) && tag_live[ius[s].tag] == s)
        tag_live.delete(ius[s].tag);
      if (latency_on)
        latency_cpl = cycle;
      if (active_tmf >= 0)
        during_scan_cpl++;
      if (ius[s].body_bad) begin
        // no response will come
        owed[ius[s].queue]--;
        req_live.delete(live_key(ius[s].queue, ius[s].request));
      end
    endfunction

    static function void on_command_response(int q, bit [511:0] b);
      int     request;
      int     s;
      longint k;
      bit     aborted;
      request = int'(b[47:32]);
      k = live_key(q, request);
      if (!req_live.exists(k)) begin
        fail($sformatf("OQ %0d: response for request %0d that is not in use", q, request));
        return;
      end
      s = req_live[k];
      if (ius[s].kind != KIND_COMMAND) begin
        fail($sformatf("OQ %0d: command response for TMF request %0d", q, request));
        return;
      end
      if (ius[s].state != ST_COMPLETED) begin
        fail($sformatf("IU %0d (IQ %0d request %0d): response before its completion (state %0d)",
                       s, q, request, ius[s].state));
        return;
      end
      if (ius[s].body_bad)
        fail($sformatf("IU %0d: response although its body was uncorrectable", s));
      if (b[31:16] != 16'd60 || b[55:48] != 8'(q) || b[15:8] != 0)
        fail($sformatf("IU %0d: response header %h", s, b[63:0]));
      aborted = b[57];
      ius[s].resp_aborted = aborted;
      if (aborted) begin
        if (b[71:64] != STATUS_TASK_ABORTED)
          fail($sformatf("IU %0d: aborted response with status %02h", s, b[71:64]));
      end else begin
        if (b[71:64] != ius[s].cpl_status || b[127:96] != ius[s].cpl_residual || b[56] != ius[s].cpl_sense ||
            b[383:128] != (ius[s].cpl_sense ? ius[s].sense : 256'h0))
          fail($sformatf("IU %0d (IQ %0d request %0d): response status %02h residual %h flags %02h, expected %02h %h %0d",
                         s, q, request, b[71:64], b[127:96], b[63:56], ius[s].cpl_status, ius[s].cpl_residual,
                         ius[s].cpl_sense));
      end
      ius[s].state      = ST_RESPONDED;
      ius[s].resp_cycle = cycle;
      req_live.delete(k);
      owed[q]--;
    endfunction

    static function void on_tmf_response(int q, bit [511:0] b);
      int     request;
      int     t;
      longint k;
      request = int'(b[47:32]);
      k = live_key(q, request);
      if (!req_live.exists(k) || ius[req_live[k]].kind != KIND_TMF) begin
        fail($sformatf("OQ %0d: TMF response for request %0d that is not a TMF in use", q, request));
        return;
      end
      t = req_live[k];
      if (ius[t].start_seen == NEVER) begin
        fail($sformatf("TMF %0d (IQ %0d request %0d): response before its abort-start", t, q, request));
        return;
      end
      if (b[31:16] != 16'd60 || b[55:48] != 8'(q) || b[15:8] != 0 || b[71:64] != 0 ||
          b[95:72] != 0 || b[511:128] != 0)
        fail($sformatf("TMF %0d: response fields %h", t, b[127:0]));
      if (!function_ok(b[63:56], ius[t].func))
        fail($sformatf("TMF %0d: response function %02h, expected %02h", t, b[63:56], ius[t].func));
      ius[t].resp_without = int'(b[111:96]);
      ius[t].resp_with    = int'(b[127:112]);
      ius[t].state        = ST_RESPONDED;
      ius[t].resp_cycle   = cycle;
      if (ius[t].end_seen != NEVER)
        entry_owner[ius[t].entry] = -1;
      req_live.delete(k);
      owed[q]--;
    endfunction

    static function void on_oq_pi(int q, int value);
      int distance;
      int n;
      int e;
      if (!oq[q].enabled) begin
        fail($sformatf("OQ %0d: PI write-back while disabled", q));
        return;
      end
      if (value >= oq[q].size) begin
        fail($sformatf("OQ %0d: PI write-back %0d beyond the ring of %0d", q, value, oq[q].size));
        return;
      end
      n = responses_elements(q);
      distance = (value - oq_pi[q] + oq[q].size) % oq[q].size;
      if (distance > oq_free_host(q) || distance % n != 0) begin
        fail($sformatf("OQ %0d: PI moves from %0d to %0d with %0d free, %0d elements a response",
                       q, oq_pi[q], value, oq_free_host(q), n));
        return;
      end
      e = oq[q].esize;
      for (int r = 0; r < distance / n; r++) begin
        int         first;
        bit [511:0] b;
        bit         bad;
        first = (oq_pi[q] + r * n) % oq[q].size;
        bad = 0;
        for (int j = 0; j < n * e; j++) begin
          bit [63:0] a;
          int        c;
          a = element_address(oq[q], first + j / e, j % e);
          c = wcount.exists(a) ? int'(wcount[a]) : 0;
          if (j < 64) begin
            b[8*j +: 8] = mem_read(a);
            if (c != 1 && !bad) begin
              fail($sformatf("OQ %0d element %0d byte %0d written %0d times before the PI moved",
                             q, first, j, c));
              bad = 1;
            end
          end else if (c != 0 && !bad) begin
            fail($sformatf("OQ %0d element %0d: byte %0d beyond the response written", q, first, j));
            bad = 1;
          end
          wcount.delete(a);
        end
        oq_count[q]++;
        if (b[7:0] == IU_RESPONSE)
          on_command_response(q, b);
        else if (b[7:0] == IU_TMF_RESPONSE)
          on_tmf_response(q, b);
        else
          fail($sformatf("OQ %0d element %0d: response type %02h", q, first, b[7:0]));
      end
      oq_pi[q] = value;
      oq_unread[q] += distance;
      oq_last_publish[q] = cycle;
      if (oq_free_host(q) == 0)
        oq_full_seen[q] = 1;
      owed_check(q);
    endfunction

    static function void on_iq_ci(int q, int value);
      int distance;
      int moved;
      if (!iq[q].enabled) begin
        fail($sformatf("IQ %0d: CI write-back while disabled", q));
        return;
      end
      distance = (value - iq_ci[q] + iq[q].size) % iq[q].size;
      if (value >= iq[q].size || distance > (iq_pi[q] - iq_ci[q] + iq[q].size) % iq[q].size) begin
        fail($sformatf("IQ %0d: CI write-back %0d beyond PI %0d (CI was %0d)", q, value, iq_pi[q], iq_ci[q]));
        return;
      end
      if (verbose)
        $display("note: cycle %0d: IQ %0d CI %0d -> %0d", cycle, q, iq_ci[q], value);
      moved = 0;
      while (moved < distance && iq_units[q].size() > 0) begin
        int s;
        s = iq_units[q].pop_front();
        moved += ius[s].elements;
      end
      if (moved != distance)
        fail($sformatf("IQ %0d: CI write-back %0d is not at an IU boundary", q, value));
      iq_ci[q] = value;
    endfunction

    static function void on_write_back(bit [63:0] address, bit [31:0] value);
      int code;
      code = wb_owner[address];
      if (value[31:12] != 0)
        fail($sformatf("write-back %h: value %h is not a 12-bit index", address, value));
      if (code >= 100)
        on_oq_pi(code - 100, int'(value[11:0]));
      else
        on_iq_ci(code, int'(value[11:0]));
    endfunction

    static function bit write_allowed(bit [63:0] a, output string why);
      bit [63:0] page;
      int        q;
      int        offset;
      int        index;
      int        window;
      page = a >> 12;
      if (!page_kind.exists(page) || page_kind[page] != PAGE_OQ) begin
        why = page_kind.exists(page) && page_kind[page] == PAGE_IQ ? "write into an IQ ring" : "write outside every OQ";
        return 0;
      end
      q = page_queue[page];
      if (!oq[q].enabled) begin
        why = $sformatf("write into disabled OQ %0d", q);
        return 0;
      end
      if (a < oq[q].base || a >= oq[q].base + 64'(oq[q].size * oq[q].esize)) begin
        why = $sformatf("write beside OQ %0d ring", q);
        return 0;
      end
      offset = int'(a - oq[q].base);
      index  = offset / oq[q].esize;
      window = (index - oq_pi[q] + oq[q].size) % oq[q].size;
      if (window >= oq_free_host(q)) begin
        why = $sformatf("write into OQ %0d element %0d that the host owns (PI %0d, CI %0d)",
                        q, index, oq_pi[q], oq_ci_sent[q]);
        return 0;
      end
      return 1;
    endfunction

    static function void on_irq(int vector);
      // an interrupt may still leave the crossing while a fabric reset reaches it
      if ((!oq[vector].enabled || !oq[vector].irq_enable) && !fabric_reset && cycle > fabric_reset_cycle + 12)
        fail($sformatf("interrupt for OQ %0d, which has interrupts disabled", vector));
      oq_irqs[vector]++;
      irq_last[vector] = cycle;
    endfunction

    static function void on_irq_raised(int vector);
      irq_raised[vector] = cycle;
      // an interrupt taken by the crossing before a word-2 write still leaves it
      if (!irq_check || fabric_reset || cycle <= fabric_reset_cycle + 12 ||
          cycle <= oq_reset_cycle[vector] + 64)
        return;
      if (oq_irqs[vector] + 1 > oq_acked[vector])
        fail($sformatf("OQ %0d: interrupt %0d raised with %0d responses acknowledged on the B channel (PI %0d written, %0d acknowledged)",
                       vector, oq_irqs[vector] + 1, oq_acked[vector], oq_pi[vector], oq_pi_acked[vector]));
    endfunction

    static function void on_write_response(bit [63:0] address, bit [31:0] value);
      int q;
      int distance;
      if (!wb_owner.exists(address) || wb_owner[address] < 100)
        return;
      q = wb_owner[address] - 100;
      if (!oq[q].enabled || value[31:12] != 0 || int'(value) >= oq[q].size)
        return;
      distance = (int'(value) - oq_pi_acked[q] + oq[q].size) % oq[q].size;
      oq_acked[q] += distance / responses_elements(q);
      oq_pi_acked[q] = int'(value);
      oq_ack_cycle[q] = cycle;
    endfunction

    static function void model_fabric_reset();
      fabric_reset_cycle = cycle;
      for (int s = 0; s < iu_count; s++)
        if (ius[s].state != ST_RESPONDED)
          ius[s].state = ST_LOST;
      req_live.delete();
      tag_live.delete();
      ftl_held.delete();
      cfg_queue.delete();
      db_queue.delete();
      free_tag_queue.delete();
      free_tag_sense.delete();
      wcount.delete();
      for (int q = 0; q < NQ; q++) begin
        iq[q].enabled = 0;
        oq[q].enabled = 0;
        iq_units[q].delete();
        iq_expect[q].delete();
        iq_pi[q] = 0;
        iq_ci[q] = 0;
        oq_ci[q] = 0;
        oq_ci_sent[q] = 0;
        oq_pi[q] = 0;
        oq_unread[q] = 0;
        owed[q] = 0;
        oq_pi_acked[q] = 0;
        oq_acked[q] = 0;
      end
      for (int e = 0; e < 32; e++)
        entry_owner[e] = -1;
      active_tmf = -1;
      inject_key = 0;
      inject_body = 0;
      irq_check = 0;
    endfunction

    // The interrupt count restarts when the engine takes the word-2 write,
    // which can be well after the bench queues it behind completions
    static function void on_config_write_taken(bit [15:0] address);
      int q;
      if (address < CFG_OQ_CONTEXT || address >= CFG_OQ_CONTEXT + 16'(NQ * 4) || address[1:0] != 2'd2)
        return;
      q = int'(address - CFG_OQ_CONTEXT) / 4;
      oq_irqs[q] = 0;
      oq_pi_acked[q] = 0;
      oq_acked[q] = 0;
      oq_reset_cycle[q] = cycle;
    endfunction

    static function void model_context_reset(int q, bit outbound);
      if (outbound) begin
        oq_ci[q] = 0;
        oq_ci_sent[q] = 0;
        oq_pi[q] = 0;
        oq_unread[q] = 0;
        oq_count[q] = 0;
      end else begin
        iq_pi[q] = 0;
        iq_ci[q] = 0;
        iq_units[q].delete();
      end
    endfunction

    static function bit is_idle();
      if (db_queue.size() != 0 || cfg_queue.size() != 0 || ftl_held.size() != 0 || active_tmf >= 0)
        return 0;
      for (int q = 0; q < NQ; q++) begin
        if (iq[q].enabled && iq_ci[q] != iq_pi[q])
          return 0;
        if (oq[q].enabled && (oq_unread[q] != 0 || oq_ci_sent[q] != oq_ci[q]))
          return 0;
        if (iq_expect[q].size() != 0)
          return 0;
      end
      foreach (req_live[k])
        return 0;
      return 1;
    endfunction

    static function void report_pending();
      int shown;
      $display("pending at cycle %0d: %0d doorbells, %0d config packets, %0d FTL tasks, active TMF %0d",
               cycle, db_queue.size(), cfg_queue.size(), ftl_held.size(), active_tmf);
      for (int q = 0; q < NQ; q++) begin
        if (iq[q].enabled && (iq_ci[q] != iq_pi[q] || iq_expect[q].size() != 0))
          $display("pending: IQ %0d PI %0d CI %0d, %0d IUs owe descriptors", q, iq_pi[q], iq_ci[q],
                   iq_expect[q].size());
        if (oq[q].enabled && (oq_unread[q] != 0 || oq_ci_sent[q] != oq_ci[q]))
          $display("pending: OQ %0d PI %0d CI %0d sent %0d unread %0d", q, oq_pi[q], oq_ci[q],
                   oq_ci_sent[q], oq_unread[q]);
      end
      shown = 0;
      foreach (req_live[k]) begin
        int s;
        s = req_live[k];
        if (shown++ < 12)
          $display("pending: IU %0d kind %0d IQ %0d request %0d state %0d tag %03h drop %0d due %0d",
                   s, ius[s].kind, ius[s].queue, ius[s].request, ius[s].state, ius[s].tag,
                   ius[s].drop_tmf, ius[s].due);
      end
    endfunction

    static function void check_tmfs();
      int attr [int];
      int t_index [int];
      foreach (tmf_list[i])
        t_index[tmf_list[i]] = i;
      for (int s = 0; s < iu_count; s++) begin
        if (ius[s].kind != KIND_COMMAND || ius[s].state != ST_RESPONDED)
          continue;
        attr[s] = -1;
        foreach (tmf_list[i])
          if (cand.exists(longint'(tmf_list[i]) * 65536 + longint'(s))) begin
            attr[s] = tmf_list[i];
            break;
          end
        if (ius[s].resp_aborted && attr[s] < 0)
          fail($sformatf("IU %0d (IQ %0d request %0d): aborted, but no TMF scan could mark it",
                         s, ius[s].queue, ius[s].request));
      end
      foreach (tmf_list[i]) begin
        int t;
        int without;
        int with_data;
        int low;
        int high;
        bit lost;
        t = tmf_list[i];
        if (ius[t].state != ST_RESPONDED)
          continue;
        // a fabric reset may have taken the response of a task it counted
        lost = 0;
        for (int s = 0; s < iu_count; s++)
          if (ius[s].state == ST_LOST && cand.exists(longint'(t) * 65536 + longint'(s)))
            lost = 1;
        if (lost)
          continue;
        without = 0;
        with_data = 0;
        low = 0;
        high = 0;
        foreach (attr[s]) begin
          if (attr[s] != t)
            continue;
          if (ius[s].resp_aborted) begin
            if (ius[s].cpl_committed)
              with_data++;
            else
              without++;
            if (ius[s].cpl_cycle >= ius[t].end_seen)
              low++;
            // the scan cannot end before 256 cycles after the TMF was rung
            if (ius[s].cpl_cycle >= ius[t].db_cycle + 256)
              high++;
            if (ius[t].resp_cycle < ius[s].cpl_cycle)
              fail($sformatf("TMF %0d: response before the completion of marked task IU %0d", t, s));
            if (ius[t].resp_cycle < ius[s].resp_cycle)
              case3_seen++;
          end else if (ius[s].cpl_cycle >= ius[t].end_seen) begin
            fail($sformatf("IU %0d (IQ %0d request %0d LUN %0d): outstanding through the scan of TMF %0d (IQ %0d function %02h LUN %0d) but not aborted",
                           s, ius[s].queue, ius[s].request, ius[s].lun, t, ius[t].queue, ius[t].func, ius[t].lun));
          end
        end
        if (ius[t].resp_without != without || ius[t].resp_with != with_data)
          fail($sformatf("TMF %0d (IQ %0d function %02h LUN %0d): counts %0d and %0d, expected %0d and %0d",
                         t, ius[t].queue, ius[t].func, ius[t].lun, ius[t].resp_without, ius[t].resp_with,
                         without, with_data));
        if (ius[t].end_count < low || ius[t].end_count > high)
          fail($sformatf("TMF %0d: abort-end count %0d, expected %0d to %0d", t, ius[t].end_count, low, high));
      end
    endfunction

    static function void final_check();
      for (int s = 0; s < iu_count; s++) begin
        if (ius[s].state == ST_LOST)
          continue;
        if (ius[s].kind == KIND_UNKNOWN || ius[s].expect_drop) begin
          if (ius[s].state != ST_QUEUED)
            fail($sformatf("IU %0d: dropped IU was processed (state %0d)", s, ius[s].state));
        end else if (ius[s].kind == KIND_COMMAND && ius[s].body_bad) begin
          if (ius[s].state != ST_COMPLETED)
            fail($sformatf("IU %0d: task with an uncorrectable body in state %0d", s, ius[s].state));
        end else if (ius[s].state != ST_RESPONDED) begin
          fail($sformatf("IU %0d (kind %0d IQ %0d request %0d): no response (state %0d)",
                         s, ius[s].kind, ius[s].queue, ius[s].request, ius[s].state));
        end
      end
      for (int q = 0; q < NQ; q++)
        if (iq[q].enabled && iq_ci[q] != iq_pi[q])
          fail($sformatf("IQ %0d: CI %0d never written back to PI %0d", q, iq_ci[q], iq_pi[q]));
      if (active_tmf >= 0 && ius[active_tmf].state == ST_RESPONDED)
        fail($sformatf("TMF %0d: response written, but no abort-end followed", active_tmf));
      check_tmfs();
    endfunction

    static function void check_interrupts();
      if (!irq_check)
        return;
      for (int q = 0; q < NQ; q++) begin
        int k;
        if (!oq[q].enabled || !oq[q].irq_enable)
          continue;
        k = oq[q].coalesce > 1 ? oq[q].coalesce : 1;
        if (oq[q].timeout == 0) begin
          // responses written while an interrupt waits for the crossing are
          // absorbed when it is accepted, so only the upper bound is exact
          if (oq_irqs[q] > oq_count[q] / k || oq_irqs[q] < oq_count[q] / (2 * k + 2))
            fail($sformatf("OQ %0d: %0d interrupts for %0d responses, coalescing count %0d",
                           q, oq_irqs[q], oq_count[q], k));
        end else if (oq_irqs[q] < (oq_count[q] + k - 1) / k || oq_irqs[q] > oq_count[q]) begin
          fail($sformatf("OQ %0d: %0d interrupts for %0d responses, coalescing count %0d and time-out",
                         q, oq_irqs[q], oq_count[q], k));
        end
      end
    endfunction

  endclass

endpackage
