// ============================================================================
// test_program.sv : PQI engine bench tests and traffic generator
// ============================================================================

module test_program
  import pqi_pkg::*;
  import pqi_tb_pkg::*;
(
  input  logic clk,
  input  logic pcie_clk,
  output logic rst_n,
  output logic pcie_rst_n
);

  localparam bit [7:0] FUNCTIONS [5] = '{TMF_ABORT_TASK, TMF_ABORT_TASK_SET, TMF_CLEAR_TASK_SET,
                                         TMF_LUN_RESET, 8'h20};

  // ==========================================================================
  // Traffic generator
  // ==========================================================================

  bit     traffic_on;
  int     traffic_period = 8;
  int     traffic_queues [$];
  int     tmf_pct;
  int     unknown_pct;
  int     lun_low;
  int     lun_high = 31;
  int     tmf_keep;
  int     tmf_lun_low;
  int     tmf_lun_high = 31;
  int     credit;
  int     open_tmfs [$];

  function automatic int random_tmf(int q, int lun_from, int lun_to);
    bit [7:0] func;
    int       lun;
    int       target;
    func = FUNCTIONS[urange(0, 4)];
    if (func == 8'h20 && !chance(20))
      func = TMF_CLEAR_TASK_SET;
    lun = urange(lun_from, lun_to);
    target = pick_target(q, lun);
    if (target < 0)
      target = int'(rand32() % 65536);
    return submit_tmf(q, lun, func, target);
  endfunction

  function automatic int tmfs_in_flight();
    int kept [$];
    foreach (open_tmfs[i])
      if (ius[open_tmfs[i]].state != ST_RESPONDED && ius[open_tmfs[i]].state != ST_LOST)
        kept.push_back(open_tmfs[i]);
    open_tmfs = kept;
    return open_tmfs.size();
  endfunction

  always @(posedge clk) begin
    if (traffic_on && models_on && rst_n && traffic_queues.size() > 0) begin
      credit++;
      if (credit >= traffic_period) begin
        int q;
        int s;
        q = traffic_queues[urange(0, traffic_queues.size() - 1)];
        if (chance(unknown_pct)) begin
          bit [7:0] code;
          code = 8'(urange(0, 255));
          if (code == IU_COMMAND || code == IU_TMF)
            code = 8'h00;
          s = submit_unknown(q, code);
        end
        else if (chance(tmf_pct)) begin
          s = random_tmf(q, lun_low, lun_high);
          if (s >= 0)
            open_tmfs.push_back(s);
        end else
          s = submit_command(q, urange(lun_low, lun_high));
        if (s >= 0) begin
          credit -= traffic_period;
          ring_iq(q);
        end else if (credit > 4 * traffic_period) begin
          credit = 4 * traffic_period;
        end
      end
      if (tmf_keep > 0 && tmfs_in_flight() < tmf_keep) begin
        int q;
        int s;
        q = traffic_queues[urange(0, traffic_queues.size() - 1)];
        s = random_tmf(q, tmf_lun_low, tmf_lun_high);
        if (s >= 0) begin
          open_tmfs.push_back(s);
          ring_iq(q);
        end
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string where);
    int waited;
    waited = 0;
    while (!is_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!is_idle()) begin
      fail($sformatf("%s: engine not idle after %0d cycles", where, limit));
      report_pending();
    end
    wait_cycles(20);
  endtask

  task automatic wait_state(int s, int state, int limit, string what);
    int waited;
    waited = 0;
    while (ius[s].state < state && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ius[s].state < state) begin
      fail($sformatf("%s: IU %0d (IQ %0d request %0d) still in state %0d after %0d cycles",
                     what, s, ius[s].queue, ius[s].request, ius[s].state, limit));
      report_pending();
    end
  endtask

  task automatic wait_read(int tag, int limit);
    int waited;
    waited = 0;
    while (!rb_done.exists(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!rb_done.exists(tag))
      fail($sformatf("no read-back for tag %0d of register %03h", tag, rb_address[tag]));
  endtask

  task automatic read_register(bit [15:0] address, output bit [63:0] value);
    int t;
    t = cfg_read(address);
    wait_read(t, 2000);
    value = rb_data.exists(t) ? rb_data[t] : '0;
  endtask

  task automatic expect_register(bit [15:0] address, bit [63:0] value, bit [63:0] mask);
    int t;
    t = cfg_read_expect(address, value, mask);
    wait_read(t, 2000);
  endtask

  // Configuration packets are executed in order, so a read-back confirms
  // every write before it
  task automatic cfg_sync();
    expect_register(CFG_ID, ENGINE_ID, '1);
  endtask

  function automatic void define_pair(int q, int iq_size, int iq_esize, int iq_offset,
                                      int oq_size, int oq_esize, int oq_offset,
                                      int coalesce, int timeout, bit irq_enable);
    iq[q] = '{base: alloc_ring(PAGE_IQ, q, iq_size * iq_esize, iq_offset), wb: alloc_wb(q),
              size: iq_size, esize: iq_esize, enabled: 1, coalesce: 0, timeout: 0, irq_enable: 0};
    oq[q] = '{base: alloc_ring(PAGE_OQ, q, oq_size * oq_esize, oq_offset), wb: alloc_wb(100 + q),
              size: oq_size, esize: oq_esize, enabled: 1, coalesce: coalesce, timeout: timeout,
              irq_enable: irq_enable};
  endfunction

  // Both contexts of a pair, OQ first so that a fetch always finds it
  task automatic setup_pair(int q, int iq_size, int iq_esize, int iq_offset,
                            int oq_size, int oq_esize, int oq_offset,
                            int coalesce = 8, int timeout = 400, bit irq_enable = 1);
    define_pair(q, iq_size, iq_esize, iq_offset, oq_size, oq_esize, oq_offset, coalesce, timeout, irq_enable);
    model_context_reset(q, 0);
    model_context_reset(q, 1);
    write_context(q, 1);
    write_context(q, 0);
  endtask

  // Same rings again, after a fabric reset or a word-2 write
  task automatic restore_pair(int q);
    iq[q].enabled = 1;
    oq[q].enabled = 1;
    model_context_reset(q, 0);
    model_context_reset(q, 1);
    write_context(q, 1);
    write_context(q, 0);
  endtask

  task automatic disable_pair(int q);
    iq[q].enabled = 0;
    oq[q].enabled = 0;
    write_context(q, 0);
    write_context(q, 1);
  endtask

  task automatic simple_pairs(int count, int iq_size = 64, int oq_size = 64);
    for (int q = 0; q < count; q++)
      setup_pair(q, iq_size, 64, 0, oq_size, 64, 0);
    cfg_sync();
  endtask

  // Commands that the FTL holds until released
  task automatic hold_commands(int q, int lun, int count, ref int list [$]);
    for (int i = 0; i < count; i++) begin
      int s;
      s = submit_command(q, lun);
      if (s < 0)
        fail($sformatf("no room in IQ %0d for held commands", q));
      else
        list.push_back(s);
    end
    ring_iq(q);
  endtask

  // Stops at the first IU that times out, so that one lost IU costs one wait
  task automatic wait_all_fetched(ref int list [$], input int limit);
    foreach (list[i]) begin
      wait_state(list[i], ST_FETCHED, limit, "descriptor");
      if (ius[list[i]].state < ST_FETCHED)
        break;
    end
  endtask

  task automatic run_tmf(int q, int lun, bit [7:0] func, int target, output int t);
    t = submit_tmf(q, lun, func, target);
    if (t < 0) begin
      fail($sformatf("no room in IQ %0d for a TMF", q));
      return;
    end
    ring_iq(q);
    wait_state(t, ST_RESPONDED, 20000, "TMF response");
  endtask

  task automatic expect_aborted(ref int list [$], input bit aborted, input string what);
    foreach (list[i]) begin
      int s;
      s = list[i];
      if (ius[s].state == ST_RESPONDED && ius[s].resp_aborted != aborted)
        fail($sformatf("%s: IU %0d (IQ %0d request %0d) aborted %0d, expected %0d",
                       what, s, ius[s].queue, ius[s].request, ius[s].resp_aborted, aborted));
    end
  endtask

  task automatic wait_pair_idle(int q, int limit, string where);
    int waited;
    waited = 0;
    while ((iq_ci[q] != iq_pi[q] || owed[q] != 0 || oq_unread[q] != 0 || oq_ci_sent[q] != oq_ci[q]) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: pair %0d not idle after %0d cycles", where, q, limit));
    wait_cycles(20);
  endtask

  // With the host stalled, IQ q is fetched exactly as far as OQ q has room
  task automatic expect_admission(int q, int room, string where);
    int batch [$];
    int admitted;
    oq_stall[q] = 1;
    for (int i = 0; i < room + 3; i++) begin
      int s;
      s = submit_command(q, urange(0, 31));
      if (s >= 0)
        batch.push_back(s);
    end
    ring_iq(q);
    wait_cycles(200);
    admitted = 0;
    foreach (batch[i])
      if (ius[batch[i]].state != ST_QUEUED)
        admitted++;
    if (admitted != room)
      fail($sformatf("%s: %0d of %0d IUs fetched for OQ %0d with the host stalled, expected %0d",
                     where, admitted, batch.size(), q, room));
    oq_stall[q] = 0;
  endtask

  task automatic quiet_bus();
    arready_pct = 100;
    awready_pct = 100;
    wready_pct = 100;
    rgap_pct = 0;
    rlat_min = 2;
    rlat_max = 2;
    blat_min = 2;
    blat_max = 2;
    desc_ready_pct = 100;
    cpl_gap_pct = 0;
    irq_ready_pct = 100;
    db_gap_pct = 0;
    consume_pct = 100;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum length: 16 cycles of the slower clock
  realtime reset_ns = 16.0;

  task automatic reset_both();
    rst_n = 1'b0;
    pcie_rst_n = 1'b0;
    fabric_reset = 1;
    pcie_reset = 1;
    if (models_on)
      model_fabric_reset();
    #(reset_ns);
    rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    fabric_reset = 0;
    pcie_reset = 0;
    models_on = 1;
  endtask

  task automatic reset_fabric();
    rst_n = 1'b0;
    fabric_reset = 1;
    model_fabric_reset();
    #(reset_ns);
    rst_n = 1'b1;
    fabric_reset = 0;
  endtask

  // Doorbells taken but not yet across are lost: ring every queue again
  task automatic reset_pcie();
    pcie_rst_n = 1'b0;
    pcie_reset = 1;
    irq_check = 0;
    db_queue.delete();
    for (int q = 0; q < NQ; q++) begin
      if (iq[q].enabled)
        ring_iq(q);
      if (oq[q].enabled)
        ring_oq(q);
    end
    #(reset_ns);
    pcie_rst_n = 1'b1;
    pcie_reset = 0;
  endtask

  // ==========================================================================
  // Ending
  // ==========================================================================

  task automatic drain(string where);
    traffic_on = 0;
    tmf_keep = 0;
    ftl_hold = 0;
    ftl_release_all(100);
    for (int q = 0; q < NQ; q++)
      oq_stall[q] = 0;
    wait_idle(60000, where);
  endtask

  task automatic finish_test();
    drain("end of test");
    final_check();
    wait_cycles(600);
    check_interrupts();
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d IUs, %0d scans, %0d completions during scans, %0d TMF responses ahead of aborted responses, %0d slot-255 drops",
             iu_count, scan_count, during_scan_cpl, case3_seen, case2_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ==========================================================================
  // Workload
  // ==========================================================================

  localparam int WORKLOAD_COMMAND_QUEUES = 16;
  localparam int WORKLOAD_TMF_QUEUES     = 3;
  localparam int WORKLOAD_TMFS_OPEN      = 4;
  localparam int WORKLOAD_QUEUED         = 4;
  localparam int WORKLOAD_BATCH          = 8;
  localparam int WORKLOAD_LUN            = 31;
  localparam int WORKLOAD_WARM_UP        = 4000;
  localparam int WORKLOAD_WINDOW         = 20000;
  localparam int WORKLOAD_OQ_SIZE        = 4096;
  localparam int WORKLOAD_PHASES         = 2;
  localparam int WORKLOAD_DRAIN          = 64 * TASK_SLOTS;

  real workload_limit = 8.0;
  int  workload_iq_size = 25;     // 24 IUs outstanding at most
  int  workload_queues [$];
  int  workload_tmf_queues [$];
  int  workload_drawn [$];
  int  workload_tmfs;

  // Rings kept fed, and ABORT TASK TMFs on LUN 31, which no command uses.
  // With keep_full the host fills every free element and rings at once,
  // otherwise it adds a batch whenever few IUs are left to fetch.
  function automatic void workload_feed(bit keep_full = 0);
    foreach (workload_queues[i]) begin
      int q;
      int added;
      q = workload_queues[i];
      if (!keep_full && iq_expect[q].size() >= WORKLOAD_QUEUED)
        continue;
      added = 0;
      while ((keep_full || added < WORKLOAD_BATCH) && submit_command(q, urange(0, WORKLOAD_LUN - 1)) >= 0)
        added++;
      if (added > 0)
        ring_iq(q);
    end
    if (tmfs_in_flight() < WORKLOAD_TMFS_OPEN) begin
      int q;
      int t;
      q = workload_tmf_queues[workload_tmfs % WORKLOAD_TMF_QUEUES];
      t = submit_tmf(q, WORKLOAD_LUN, TMF_ABORT_TASK, int'(rand32() % 65536));
      if (t >= 0) begin
        open_tmfs.push_back(t);
        ring_iq(q);
        workload_tmfs++;
      end
    end
  endfunction

  // Queues drawn from the seed, none of them drawn before
  task automatic draw_workload_queues(int iq_size, int oq_size, int coalesce, int timeout, bit irq_enable);
    workload_queues.delete();
    workload_tmf_queues.delete();
    while (workload_queues.size() + workload_tmf_queues.size() < WORKLOAD_COMMAND_QUEUES + WORKLOAD_TMF_QUEUES) begin
      int q;
      bit taken;
      q = urange(0, NQ - 1);
      taken = 0;
      foreach (workload_drawn[i])
        taken |= workload_drawn[i] == q;
      if (taken)
        continue;
      workload_drawn.push_back(q);
      if (workload_queues.size() < WORKLOAD_COMMAND_QUEUES)
        workload_queues.push_back(q);
      else
        workload_tmf_queues.push_back(q);
      setup_pair(q, iq_size, 64, 0, oq_size, 64, 0, coalesce, timeout, irq_enable);
    end
    cfg_sync();
  endtask

  function automatic int workload_interrupts();
    int total;
    total = 0;
    foreach (workload_queues[i])
      total += oq_irqs[workload_queues[i]];
    foreach (workload_tmf_queues[i])
      total += oq_irqs[workload_tmf_queues[i]];
    return total;
  endfunction

  // One phase on queue pairs of its own: warm-up and measured window
  task automatic workload_phase(string name, bit irq_enable, int write_min, int write_max,
                                output real command_interval, output real response_interval);
    longint window_start;
    int     scans;
    int     interrupts;
    blat_min = write_min;
    blat_max = write_max;
    draw_workload_queues(workload_iq_size, WORKLOAD_OQ_SIZE, 1, 0, irq_enable);

    repeat (WORKLOAD_WARM_UP) begin
      @(posedge clk);
      workload_feed(1);
    end

    // Measured window
    command_times.delete();
    response_times.delete();
    window_start = cycle;
    scans = scan_count;
    interrupts = workload_interrupts();
    measuring = 1;
    repeat (WORKLOAD_WINDOW) begin
      @(posedge clk);
      workload_feed(1);
    end
    measuring = 0;
    scans = scan_count - scans;
    interrupts = workload_interrupts() - interrupts;

    // An empty window fails and reads as one IU in the window
    command_interval  = real'(cycle - window_start) / real'(command_times.size() > 0 ? command_times.size() : 1);
    response_interval = real'(cycle - window_start) / real'(response_times.size() > 0 ? response_times.size() : 1);
    if (command_times.size() == 0 || response_times.size() == 0)
      fail($sformatf("workload %s: %0d commands and %0d responses in the window",
                     name, command_times.size(), response_times.size()));
    $display("note: workload %s: read latency %0d, IQ rings of %0d, write latency %0d to %0d, %0d interrupts, %0d commands and %0d responses in %0d cycles, command %0.2f response %0.2f cycles, %0d scans",
             name, rlat_min, workload_iq_size, write_min, write_max, interrupts, command_times.size(), response_times.size(),
             cycle - window_start, command_interval, response_interval, scans);
  endtask

  // Command and response rate while scans run back to back, first on small
  // rings with interrupts off, then with an interrupt per response behind
  // slow write responses
  task automatic test_workload();
    string names [WORKLOAD_PHASES];
    real   command_interval [WORKLOAD_PHASES];
    real   response_interval [WORKLOAD_PHASES];
    real   command_worst;
    real   response_worst;
    string text;
    int    latency;
    int    write_latency;
    latency = 100;
    write_latency = 100;
    void'($value$plusargs("workload_latency=%d", latency));
    void'($value$plusargs("workload_write_latency=%d", write_latency));
    void'($value$plusargs("workload_iq_size=%d", workload_iq_size));
    if ($value$plusargs("workload_limit=%s", text))
      workload_limit = text.atoreal();
    quiet_bus();
    rlat_min = latency;
    rlat_max = latency;
    cpl_delay_min = 8;
    cpl_delay_max = 30;
    sense_pct = 0;
    ftl_in_order = 1;

    names[0] = "small rings";
    workload_phase(names[0], 0, 1, 10, command_interval[0], response_interval[0]);

    // Drain, then take the first phase's pairs out of the fetch. Behind slow
    // write responses every task slot can still be busy at the end of a
    // window, so the drain is given far longer than at the end of a test.
    wait_idle(WORKLOAD_DRAIN, {"workload ", names[0]});
    foreach (workload_queues[i])
      disable_pair(workload_queues[i]);
    foreach (workload_tmf_queues[i])
      disable_pair(workload_tmf_queues[i]);
    cfg_sync();

    names[1] = "interrupt per response";
    workload_phase(names[1], 1, write_latency, write_latency, command_interval[1], response_interval[1]);
    wait_idle(WORKLOAD_DRAIN, {"workload ", names[1]});

    // Worse phase
    command_worst = 0.0;
    response_worst = 0.0;
    foreach (names[p]) begin
      if (command_interval[p] > command_worst)
        command_worst = command_interval[p];
      if (response_interval[p] > response_worst)
        response_worst = response_interval[p];
    end
    $display("FIGURE command_interval_cycles %0.2f", command_worst);
    $display("FIGURE response_interval_cycles %0.2f", response_worst);
    foreach (names[p])
      if (command_interval[p] > workload_limit || response_interval[p] > workload_limit)
        fail($sformatf("workload %s: command %0.2f and response %0.2f cycles, limit %0.2f",
                       names[p], command_interval[p], response_interval[p], workload_limit));
  endtask

  // No contention: completion to response write, and TMF parse to scan end
  task automatic test_latency();
    int t;
    quiet_bus();
    cpl_delay_min = 40;
    cpl_delay_max = 40;
    sense_pct = 0;
    simple_pairs(2);
    latency_on = 1;
    for (int i = 0; i < 16; i++) begin
      int s;
      s = submit_command(i % 2, urange(0, 31));
      ring_iq(i % 2);
      wait_state(s, ST_RESPONDED, 2000, "latency command");
      wait_cycles(60);
    end
    for (int i = 0; i < 3; i++) begin
      run_tmf(i % 2, 7 + i, FUNCTIONS[i + 1], 0, t);
      wait_cycles(60);
    end
    latency_on = 0;
    if (latency_samples < 16)
      fail($sformatf("latency: %0d response writes measured", latency_samples));
    $display("FIGURE response_latency_cycles %0d", latency_max);
    $display("FIGURE scan_latency_cycles %0d", scan_latency_max);
    if (latency_max > 7)
      fail($sformatf("response latency %0d cycles, limit 7", latency_max));
    if (scan_latency_max > 262 || scan_latency_max < 0)
      fail($sformatf("scan latency %0d cycles, limit 262", scan_latency_max));
  endtask

  // Task management: every function, marks during the scan, waiting
  // commands, back-to-back IUs, a TMF waiting behind a draining one
  task automatic test_tmf();
    int held [$];
    int other [$];
    int later_other [$];
    int later_same [$];
    int t;
    int t1;
    int t2;
    for (int q = 0; q < 6; q++)
      setup_pair(q, 32, (q % 2) ? 32 : 64, 0, 32, 64, 0);
    cfg_sync();

    // All four functions and an unknown code, which acts as CLEAR TASK SET
    foreach (FUNCTIONS[f]) begin
      held.delete();
      other.delete();
      ftl_hold = 1;
      drop_pct = 100;
      hold_commands(0, 3, 4, held);
      hold_commands(1, 3, 4, held);
      hold_commands(0, 4, 2, other);
      hold_commands(2, 3, 2, held);
      wait_all_fetched(held, 3000);
      wait_all_fetched(other, 3000);
      run_tmf(0, 3, FUNCTIONS[f], ius[held[1]].request, t);
      ftl_hold = 0;
      ftl_release_all(300);
      wait_idle(5000, "TMF function");
      expect_aborted(other, 0, "other LUN");
    end

    // DR-02: marked tasks completing during the scan
    held.delete();
    ftl_hold = 1;
    drop_pct = 0;
    scan_cpl_pct = 100;
    hold_commands(2, 5, 12, held);
    hold_commands(3, 5, 12, held);
    wait_all_fetched(held, 3000);
    run_tmf(1, 5, TMF_CLEAR_TASK_SET, 0, t);
    ftl_hold = 0;
    ftl_release_all(200);
    wait_idle(5000, "DR-02");
    drop_pct = 100;
    scan_cpl_pct = 0;

    // DR-07: commands waiting in the rings when the TMF arrives
    held.delete();
    later_same.delete();
    other.delete();
    ftl_hold = 1;
    for (int i = 0; i < 2; i++)
      held.push_back(submit_command(0, 6));
    t = submit_tmf(0, 6, TMF_ABORT_TASK_SET, 0);
    for (int i = 0; i < 2; i++)
      later_same.push_back(submit_command(0, 6));
    for (int i = 0; i < 3; i++)
      other.push_back(submit_command(1, 6));
    ring_iq(1);
    ring_iq(0);
    wait_state(t, ST_RESPONDED, 20000, "DR-07 TMF");
    ftl_hold = 0;
    ftl_release_all(200);
    wait_idle(5000, "DR-07");
    expect_aborted(held, 1, "DR-07 ahead of the TMF");
    expect_aborted(later_same, 0, "DR-07 behind the TMF");
    expect_aborted(other, 0, "DR-07 other queue, ABORT TASK SET");

    // Command and TMF back to back, both orders
    held.delete();
    later_same.delete();
    ftl_hold = 1;
    held.push_back(submit_command(3, 7));
    t = submit_tmf(3, 7, TMF_ABORT_TASK, ius[held[0]].request);
    ring_iq(3);
    t1 = submit_tmf(4, 7, TMF_LUN_RESET, 0);
    later_same.push_back(submit_command(4, 7));
    ring_iq(4);
    wait_state(t, ST_RESPONDED, 20000, "back-to-back TMF");
    wait_state(t1, ST_RESPONDED, 20000, "back-to-back TMF");
    ftl_hold = 0;
    ftl_release_all(200);
    wait_idle(5000, "back to back");
    expect_aborted(held, 1, "command just ahead of ABORT TASK");
    expect_aborted(later_same, 0, "command just behind LUN RESET");

    // Second-review case 1: a second TMF waits while the first drains;
    // later commands on its LUN come from another queue and its own queue
    held.delete();
    later_other.delete();
    later_same.delete();
    ftl_hold = 1;
    drop_pct = 100;
    drop_delay_max = 1500;
    hold_commands(0, 8, 4, held);
    hold_commands(1, 8, 2, held);
    wait_all_fetched(held, 3000);
    t1 = submit_tmf(2, 8, TMF_CLEAR_TASK_SET, 0);
    ring_iq(2);
    wait_state(t1, ST_FETCHED, 3000, "case 1 first TMF");
    t2 = submit_tmf(3, 8, TMF_LUN_RESET, 0);
    ring_iq(3);
    wait_cycles(150);
    hold_commands(1, 8, 3, later_other);
    hold_commands(3, 8, 3, later_same);
    wait_state(t2, ST_RESPONDED, 20000, "case 1 second TMF");
    drop_delay_max = 60;
    ftl_hold = 0;
    ftl_release_all(200);
    wait_idle(5000, "case 1");
    expect_aborted(held, 1, "case 1 held before the first TMF");
    expect_aborted(later_other, 1, "case 1 other queue while the second TMF waits");
    expect_aborted(later_same, 0, "case 1 behind the second TMF");

    // Second-review case 3: a TMF response may come before the responses
    // of the tasks it aborted; the bench accepts either order
    held.delete();
    ftl_hold = 1;
    hold_commands(4, 9, 6, held);
    hold_commands(5, 9, 6, held);
    wait_all_fetched(held, 3000);
    consume_pct = 5;
    run_tmf(0, 9, TMF_LUN_RESET, 0, t);
    consume_pct = 40;
    ftl_hold = 0;
    wait_idle(5000, "case 3");
    expect_aborted(held, 1, "case 3");

    // Random traffic with TMFs
    drop_pct = 60;
    scan_cpl_pct = 30;
    for (int q = 0; q < 6; q++)
      traffic_queues.push_back(q);
    traffic_period = 10;
    tmf_pct = 8;
    lun_high = 7;
    traffic_on = 1;
    wait_cycles(4000);
    traffic_on = 0;
  endtask

  // Element sizes 16 to 128, IUs spanning elements, ring wrap, 4 KB splits
  task automatic test_rings();
    bit [63:0] value;
    for (int round = 0; round < 2; round++) begin
      for (int q = 0; q < 8; q++) begin
        int ie;
        int oe;
        int isize;
        int osize;
        int ioff;
        int ooff;
        ie = 16 * (((q + round * 3) % 8) + 1);
        oe = 16 * (8 - ((q + round * 5) % 8));
        isize = (64 + ie - 1) / ie + 1 + urange(0, 8);
        osize = ceil_div(64, oe) + 1 + urange(0, 8);
        ioff = (4096 - ((isize * ie) / 2 / 16) * 16) % 4096;
        ooff = (4096 - ((osize * oe) / 2 / 16) * 16) % 4096;
        // DR-04: 48-byte elements across 4 KB
        if (ie == 48)
          ioff = 4096 - 2 * 48 - 16;
        if (oe == 48)
          ooff = 4096 - 2 * 48 - 16;
        if (round > 0)
          disable_pair(q);
        if (round > 0 && q < 2)
          disable_pair(q + 8);
        setup_pair(q, isize, ie, ioff, osize, oe, ooff, urange(0, 4), urange(0, 1) * 300, 1);
      end
      setup_pair(8, 2, 64, 0, 2, 64, 0, 1, 0, 1);
      setup_pair(9, 4096, 16, 4096 - 32, 4096, 16, 16, 8, 200, 1);
      cfg_sync();
      traffic_queues.delete();
      for (int q = 0; q < 10; q++)
        traffic_queues.push_back(q);
      traffic_period = 9;
      tmf_pct = 8;
      unknown_pct = 4;
      lun_high = 5;
      traffic_on = 1;
      wait_cycles(round == 0 ? 5000 : 2500);
      traffic_on = 0;
      wait_idle(20000, "rings");
    end
    read_register(CFG_ERROR_COUNTS, value);
    if (int'(value[31:16]) != exp_unknown)
      fail($sformatf("ERROR_COUNTS unknown IUs %0d, expected %0d", value[31:16], exp_unknown));
  endtask

  // --------------------------------------------------------------------------
  // Consumer doorbells against the space check
  // --------------------------------------------------------------------------

  realtime clk_rise;
  realtime clk_period = 1.0;
  realtime pcie_rise;
  realtime pcie_period = 1.0;

  always @(posedge clk) begin
    clk_period = $realtime - clk_rise;
    clk_rise   = $realtime;
  end

  always @(posedge pcie_clk) begin
    pcie_period = $realtime - pcie_rise;
    pcie_rise   = $realtime;
  end

  // The host reads every published element of OQ q
  task automatic read_oq(int q);
    oq_ci[q] = (oq_ci[q] + oq_unread[q]) % oq[q].size;
    oq_unread[q] = 0;
    ring_oq(q);
    while (oq_ci_sent[q] != oq_ci[q])
      @(posedge clk);
  endtask

  // A stale consumer index, one element beyond the PI, which the engine
  // takes as a full OQ. Admission reserves the elements of every response,
  // so in revision A only such a doorbell makes a response wait for space.
  task automatic ring_stale(int q);
    int index;
    index = (oq_pi[q] + 1) % oq[q].size;
    db_queue.push_back('{outbound: 1, queue: q, index: index, seq: 0});
    while (oq_ci_sent[q] != index)
      @(posedge clk);

    // Past the crossing
    wait_cycles(30);
  endtask

  // Rings the consumer doorbell of OQ q so that its sideband handshake comes
  // offset cycles after the completion handshake of held task s. The
  // handshake is put in the middle of a clk cycle, where the crossing takes
  // the same number of cycles at every step. Counted in clk cycles alone,
  // the handshake would move over the 1 ns grid of pcie_clk and miss one
  // offset in six.
  task automatic ring_after_completion(int q, int s, int offset);
    localparam int LEAD = 40;
    realtime since;
    realtime ahead;
    realtime phase;
    longint  handshake;

    // First pcie_clk edge that puts the handshake mid-cycle
    forever begin
      @(posedge pcie_clk);
      since = $realtime - clk_rise;
      ahead = since + real'(LEAD + 2) * pcie_period;
      phase = ahead - clk_period * $floor(ahead / clk_period);
      if (since > 0.1 * clk_period && since < 0.8 * clk_period &&
          phase > 0.25 * clk_period && phase < 0.75 * clk_period)
        break;
    end
    #(0.05);
    handshake = cycle + longint'($floor(ahead / clk_period));

    // The FTL presents a due completion at the next edge, taken one later
    set_due(s, handshake - longint'(offset) - 1);
    // Just after an edge, so that the host driver takes it at the next
    repeat (LEAD)
      @(posedge pcie_clk);
    #(0.05);
    ring_oq(q);
  endtask

  // A response waits on OQ 6, short of space, until the doorbell that frees
  // the OQ. The completion of held task s leads to the space check of
  // response r: s itself, or a task that the TMF r has marked on pair 7.
  task automatic sweep_doorbell(bit tmf, int first, int last);
    // With space, the PI write-back of the response follows the later of
    // the two handshakes by 20 to 25 cycles (crossing, space check, data and
    // write-back). A lost retry waits for ever, so 100 cycles tells the two
    // apart.
    localparam int RETRY_BOUND = 100;
    string kind;
    int    start_errors;
    kind = tmf ? "TMF" : "command";
    start_errors = errors;
    for (int offset = first; offset <= last; offset++) begin
      int     s;
      int     r;
      int     waited;
      longint db_cycle;
      longint later;

      // Held task, and the response that will wait
      if (tmf) begin
        s = submit_command(7, 21);
        ring_iq(7);
        wait_state(s, ST_FETCHED, 1000, "doorbell sweep, marked task");
        r = submit_tmf(6, 21, TMF_LUN_RESET, 0);
        ring_iq(6);
        wait_state(r, ST_COMPLETED, 2000, "doorbell sweep, TMF scan");
      end else begin
        s = submit_command(6, 3);
        r = s;
        ring_iq(6);
        wait_state(s, ST_FETCHED, 1000, "doorbell sweep, command");
      end
      if (errors > start_errors)
        return;
      ring_stale(6);
      ring_after_completion(6, s, offset);

      // Both handshakes
      waited = 0;
      while ((oq_ci_sent[6] != oq_ci[6] || ius[s].cpl_cycle == NEVER) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 200) begin
        fail($sformatf("doorbell sweep: no completion of IU %0d or no doorbell of OQ 6", s));
        return;
      end
      db_cycle = last_db_cycle;
      if (db_cycle - ius[s].cpl_cycle != offset)
        fail($sformatf("doorbell sweep, offset %0d: doorbell taken %0d cycles after the completion",
                       offset, db_cycle - ius[s].cpl_cycle));

      // The waiting response
      later = db_cycle > ius[s].cpl_cycle ? db_cycle : ius[s].cpl_cycle;
      while (ius[r].state != ST_RESPONDED && cycle < later + RETRY_BOUND)
        @(posedge clk);
      if (ius[r].state != ST_RESPONDED) begin
        fail($sformatf("doorbell sweep, offset %0d: %s response of IU %0d not written within %0d cycles of the consumer doorbell that frees OQ 6",
                       offset, kind, r, RETRY_BOUND));
        ring_oq(6);
        wait_state(r, ST_RESPONDED, RETRY_BOUND, "doorbell sweep, second doorbell");
        $display("note: %s response of IU %0d written after a second doorbell", kind, r);
      end

      // The host reads both OQs
      if (tmf)
        wait_state(s, ST_RESPONDED, RETRY_BOUND, "doorbell sweep, marked task");
      read_oq(6);
      if (tmf)
        read_oq(7);
      wait_cycles(10);
      if (errors > start_errors)
        return;
    end
  endtask

  // A full OQ never blocks other queues or completions
  task automatic test_oqfull();
    int start_count [NQ];
    int during;
    int drop_saved;
    int scan_saved;
    setup_pair(0, 32, 64, 0, 8, 64, 0);
    setup_pair(1, 32, 64, 0, 13, 16, 0);
    for (int q = 2; q < 6; q++)
      setup_pair(q, 32, 64, 0, 64, 64, 0);
    cfg_sync();
    for (int q = 0; q < 6; q++)
      traffic_queues.push_back(q);
    traffic_period = 8;
    tmf_pct = 4;
    tmf_keep = 1;
    lun_high = 15;
    traffic_on = 1;
    wait_cycles(1000);

    // DR-05, second-review case 4: host stops reading OQ 0 and OQ 1
    oq_stall[0] = 1;
    oq_stall[1] = 1;
    for (int q = 0; q < NQ; q++)
      start_count[q] = oq_count[q];
    wait_cycles(5000);
    during = 0;
    for (int q = 2; q < 6; q++) begin
      if (oq_count[q] - start_count[q] < 40)
        fail($sformatf("OQ %0d: only %0d responses while OQ 0 and 1 were full", q, oq_count[q] - start_count[q]));
      during += oq_count[q] - start_count[q];
    end
    // Second-review case 5, revision A: a response takes the last free elements
    if (!oq_full_seen[0] || !oq_full_seen[1])
      fail($sformatf("stalled OQs never filled (OQ 0 %0d, OQ 1 %0d)", oq_full_seen[0], oq_full_seen[1]));
    if (iq_ci[0] == iq_pi[0] && iq_ci[1] == iq_pi[1])
      fail("fetch of the stalled queue pairs never stopped");
    $display("note: %0d responses on other queues while two OQs were full", during);
    oq_stall[0] = 0;
    oq_stall[1] = 0;
    wait_cycles(1500);
    traffic_on = 0;
    tmf_keep = 0;
    wait_idle(20000, "oqfull traffic");

    // A consumer doorbell swept across the space check of a waiting
    // response, normal and TMF
    quiet_bus();
    setup_pair(6, 16, 64, 0, 4, 64, 0, 1, 0, 1);
    setup_pair(7, 16, 64, 0, 64, 64, 0, 1, 0, 1);
    cfg_sync();
    oq_stall[6] = 1;
    oq_stall[7] = 1;
    drop_saved = drop_pct;
    scan_saved = scan_cpl_pct;
    ftl_hold = 1;
    drop_pct = 0;
    scan_cpl_pct = 0;
    sweep_doorbell(0, -8, 23);
    sweep_doorbell(1, -8, 23);
    ftl_hold = 0;
    drop_pct = drop_saved;
    scan_cpl_pct = scan_saved;
    oq_stall[6] = 0;
    oq_stall[7] = 0;
    wait_idle(3000, "doorbell sweep");

    // The room count took every stale doorbell as a wrap of OQ 6, so the
    // pair is disabled before it is set up again
    disable_pair(6);
    cfg_sync();

    // Every pair in turn: a context read as the last configuration access
    // before the first doorbell, then exact admission into a 4-element OQ
    // after a word-2 rewrite that follows an OQ doorbell of the same pair,
    // then that OQ filled after a second rewrite
    quiet_bus();
    cpl_delay_min = 8;
    cpl_delay_max = 30;
    for (int q = 0; q < NQ && errors == 0; q++) begin
      int first [$];
      int fill [$];
      first.delete();
      fill.delete();
      if (iq[q].enabled)
        disable_pair(q);
      setup_pair(q, 16, 64, 0, 4, 64, 0, 1, 0, 1);
      cfg_sync();
      expect_register(CFG_IQ_CONTEXT + 16'(4 * q + 2), 64'(1) << (CTX_ENABLE - 128),
                      64'(1) << (CTX_ENABLE - 128));
      for (int i = 0; i < 2; i++)
        first.push_back(submit_command(q, urange(0, 31)));
      ring_iq(q);
      foreach (first[i])
        wait_state(first[i], ST_RESPONDED, 2000, $sformatf("first IUs of pair %0d", q));
      wait_idle(2000, $sformatf("first IUs of pair %0d", q));
      restore_pair(q);
      cfg_sync();
      expect_admission(q, 3, $sformatf("pair %0d after a word-2 rewrite", q));
      wait_idle(3000, $sformatf("pair %0d", q));

      // Fill after a second rewrite
      // The last OQ doorbell left CI at 2, and the rewrite must take both
      // indices to 0. The host stays stalled, so no consumer doorbell can
      // retry a response found short of space, and all three responses
      // must be written on the space that the restart gave.
      restore_pair(q);
      cfg_sync();
      oq_stall[q] = 1;
      for (int i = 0; i < 3; i++)
        fill.push_back(submit_command(q, urange(0, 31)));
      ring_iq(q);
      foreach (fill[i])
        wait_state(fill[i], ST_RESPONDED, 1000, $sformatf("pair %0d filled after a second word-2 rewrite", q));
      oq_stall[q] = 0;
      wait_idle(3000, $sformatf("pair %0d filled", q));
    end
  endtask

  // Queue set-up by packets, every register kind, RC clearing, interrupts
  task automatic test_config();
    bit [63:0] value;
    int        held [$];
    int        t;
    longint    published;
    bit [255:0] context_word;

    // Identity and reset values
    expect_register(CFG_ID, ENGINE_ID, '1);
    expect_register(CFG_STATUS, 0, '1);
    expect_register(CFG_TASK_COUNT, 0, 64'h1FFF);
    expect_register(CFG_ECC_COUNTS, 0, '1);
    expect_register(CFG_ERROR_COUNTS, 0, '1);
    expect_register(CFG_ECC_INJECT, 0, 64'h3);

    // Read-only registers ignore writes
    cfg_write(CFG_ID, 64'h0123_4567_89AB_CDEF);
    cfg_write(CFG_STATUS, '1);
    cfg_write(CFG_TASK_COUNT, '1);
    expect_register(CFG_ID, ENGINE_ID, '1);
    expect_register(CFG_STATUS, 0, '1);
    expect_register(CFG_TASK_COUNT, 0, 64'h1FFF);

    // Read-write registers
    cfg_write(CFG_ECC_KEY_MASK, 64'h0000_0002_A5C3_9E17);
    cfg_write(CFG_ECC_BODY_MASK_L, 64'hDEAD_BEEF_0BAD_F00D);
    cfg_write(CFG_ECC_BODY_MASK_H, 64'h1234_5678_9ABC_DEF0);
    expect_register(CFG_ECC_KEY_MASK, 64'h0000_0002_A5C3_9E17, 64'h3_FFFF_FFFF);
    expect_register(CFG_ECC_BODY_MASK_L, 64'hDEAD_BEEF_0BAD_F00D, '1);
    expect_register(CFG_ECC_BODY_MASK_H, 64'h1234_5678_9ABC_DEF0, '1);
    cfg_write(CFG_ECC_KEY_MASK, 0);
    cfg_write(CFG_ECC_BODY_MASK_L, 0);
    cfg_write(CFG_ECC_BODY_MASK_H, 0);
    expect_register(CFG_ECC_BODY_MASK_H, 0, '1);

    // Unmapped addresses read zero
    expect_register(16'h0209, 0, '1);
    expect_register(16'h020F, 0, '1);
    expect_register(16'h02FF, 0, '1);
    expect_register(16'h0400, 0, '1);
    expect_register(16'hFFFF, 0, '1);

    // Context words read back as written (defined fields, queue disabled)
    for (int i = 0; i < 3; i++) begin
      int         q;
      bit [255:0] w;
      bit [255:0] defined;
      q = (i == 0) ? 5 : (i == 1) ? 17 : 63;
      for (int outbound = 0; outbound < 2; outbound++) begin
        bit [15:0] a;
        ring_t     r;
        r = '{base: rand64() & ~64'hF, wb: rand64() & ~64'h3, size: urange(2, 4096), esize: 16 * urange(1, 8),
              enabled: 0, coalesce: urange(0, 255), timeout: urange(0, 65535), irq_enable: 1};
        w = ring_word(r, outbound[0]);
        defined = '0;
        defined[139:128] = '1;
        defined[148:144] = '1;
        if (outbound) begin
          defined[176:152] = '1;
        end
        a = (outbound ? CFG_OQ_CONTEXT : CFG_IQ_CONTEXT) + 16'(q * 4);
        cfg_write(a + 0, w[63:0]);
        cfg_write(a + 1, w[127:64]);
        cfg_write(a + 2, w[191:128]);
        expect_register(a + 0, w[63:0], '1);
        expect_register(a + 1, w[127:64], '1);
        expect_register(a + 2, w[191:128], defined[191:128]);
      end
    end

    // Queue pairs with every coalescing mode
    setup_pair(0, 32, 64, 0, 32, 64, 0, 4, 0, 1);
    setup_pair(1, 32, 64, 0, 32, 64, 0, 0, 0, 1);
    setup_pair(2, 32, 64, 0, 32, 64, 0, 100, 300, 1);
    setup_pair(3, 32, 64, 0, 32, 64, 0, 1, 0, 0);
    cfg_sync();
    context_word = ring_word(oq[2], 1);
    expect_register(CFG_OQ_CONTEXT + 2 * 4 + 2, context_word[191:128], 64'h1_FFFF_FFFF_FFFF);
    for (int i = 0; i < 10; i++) begin
      void'(submit_command(0, 1));
      ring_iq(0);
      wait_cycles(30);
    end
    for (int i = 0; i < 3; i++) begin
      void'(submit_command(1, 1));
      void'(submit_command(3, 1));
      ring_iq(1);
      ring_iq(3);
    end
    wait_idle(5000, "coalescing");
    wait_cycles(100);
    if (oq_irqs[0] != 2 || oq_irqs[1] != 3 || oq_irqs[3] != 0)
      fail($sformatf("interrupts: OQ 0 %0d (10 responses, count 4), OQ 1 %0d (3, every), OQ 3 %0d (disabled)",
                     oq_irqs[0], oq_irqs[1], oq_irqs[3]));

    // Time-out: one response, count never reached
    void'(submit_command(2, 1));
    ring_iq(2);
    wait_idle(3000, "time-out");
    published = oq_last_publish[2];
    wait_cycles(600);
    if (oq_irqs[2] != 1)
      fail($sformatf("OQ 2: %0d interrupts after one response and a 300-cycle time-out", oq_irqs[2]));
    else if (irq_last[2] - published < 250 || irq_last[2] - published > 420)
      fail($sformatf("OQ 2: time-out interrupt %0d cycles after the response", irq_last[2] - published));

    // STATUS and TASK_COUNT while a TMF waits for dropped tasks
    ftl_hold = 1;
    drop_pct = 100;
    drop_delay_min = 1000;
    drop_delay_max = 1500;
    hold_commands(0, 2, 3, held);
    hold_commands(1, 5, 2, held);
    wait_all_fetched(held, 3000);
    t = submit_tmf(1, 2, TMF_CLEAR_TASK_SET, 0);
    ring_iq(1);
    wait_state(t, ST_COMPLETED, 3000, "abort-end");
    read_register(CFG_STATUS, value);
    if (value[0] != 1 || value[6:1] == 0)
      fail($sformatf("STATUS %h while a TMF waits for its tasks", value));
    expect_register(CFG_TASK_COUNT, 5, 64'h1FFF);
    drop_delay_min = 1;
    drop_delay_max = 60;
    ftl_hold = 0;
    ftl_release_all(100);
    wait_idle(5000, "TMF drain");
    expect_register(CFG_STATUS, 0, '1);
    expect_register(CFG_TASK_COUNT, 0, 64'h1FFF);

    // RC counters clear on any write
    void'(submit_unknown(3, 8'h77));
    ring_iq(3);
    wait_idle(3000, "unknown IU");
    expect_register(CFG_ERROR_COUNTS, 64'(exp_unknown) << 16, '1);
    cfg_write(CFG_ERROR_COUNTS, 64'h1234);
    expect_register(CFG_ERROR_COUNTS, 0, '1);

    // Read-backs meet abort descriptors on a slow descriptor link, which
    // takes one descriptor every 24 cycles while reads keep arriving
    held.delete();
    ftl_hold = 1;
    drop_pct = 100;
    desc_ready_every = 24;
    hold_commands(0, 9, 4, held);
    t = submit_tmf(0, 9, TMF_ABORT_TASK_SET, 0);
    ring_iq(0);
    for (int i = 0; i < 16; i++)
      void'(cfg_read_expect(CFG_ID, ENGINE_ID, '1));
    wait_state(t, ST_COMPLETED, 3000, "abort-end on a slow descriptor link");
    desc_ready_every = 0;
    ftl_hold = 0;
    ftl_release_all(100);
    wait_idle(5000, "slow descriptor link");
    expect_aborted(held, 1, "slow descriptor link");

    // Word-2 write resets the indices of a pair in use
    restore_pair(0);
    cfg_sync();
    for (int q = 0; q < 4; q++)
      traffic_queues.push_back(q);
    traffic_period = 12;
    tmf_pct = 5;
    traffic_on = 1;
    wait_cycles(500);

    // Write-back addresses of pair 2 moved while it has traffic: the old
    // address takes only write-backs already under way at the move
    for (int i = 0; i < 4; i++) begin
      bit [63:0] old_iq;
      bit [63:0] old_oq;
      old_iq = iq[2].wb;
      old_oq = oq[2].wb;
      iq[2].wb = alloc_wb(2);
      oq[2].wb = alloc_wb(102);
      cfg_write(CFG_IQ_CONTEXT + 2 * 4 + 1, iq[2].wb);
      cfg_write(CFG_OQ_CONTEXT + 2 * 4 + 1, oq[2].wb);
      expect_register(CFG_IQ_CONTEXT + 2 * 4 + 1, iq[2].wb, '1);
      expect_register(CFG_OQ_CONTEXT + 2 * 4 + 1, oq[2].wb, '1);
      wait_cycles(300);
      wb_owner.delete(old_iq);
      wb_owner.delete(old_oq);
      wait_cycles(100);
    end
    traffic_on = 0;
  endtask

  // SEC-DED: injections into keys and bodies, quiet and during scans (DR-01)
  task automatic inject(bit body, bit [127:0] mask, int kind);
    bit [63:0] value;
    if (body) begin
      cfg_write(CFG_ECC_BODY_MASK_L, mask[63:0]);
      cfg_write(CFG_ECC_BODY_MASK_H, mask[127:64]);
      cfg_write(CFG_ECC_INJECT, 2);
    end else begin
      cfg_write(CFG_ECC_KEY_MASK, mask[63:0]);
      cfg_write(CFG_ECC_INJECT, 1);
    end
    cfg_sync();
    if (body)
      inject_body = kind;
    else
      inject_key = kind;
  endtask

  task automatic wait_injected();
    bit [63:0] value;
    for (int i = 0; i < 40; i++) begin
      read_register(CFG_ECC_INJECT, value);
      if (value[1:0] == 0)
        return;
      wait_cycles(20);
    end
    fail("ECC injection never applied");
  endtask

  task automatic test_ecc();
    bit [63:0] value;
    int        a [$];
    int        b [$];
    int        t;
    int        s;
    int        body_arms;
    sense_pct = 0;
    simple_pairs(4);
    ftl_hold = 1;
    drop_pct = 100;

    // Key, single bit: corrected, matches as written
    inject(0, 128'h8, 1);
    hold_commands(0, 3, 1, a);
    wait_all_fetched(a, 2000);
    wait_injected();
    hold_commands(1, 4, 1, b);
    wait_all_fetched(b, 2000);
    run_tmf(2, 3, TMF_CLEAR_TASK_SET, 0, t);
    ftl_hold = 0;
    ftl_release_all(100);
    wait_idle(5000, "key single");
    expect_aborted(a, 1, "corrected key, matching LUN");
    expect_aborted(b, 0, "other LUN");

    // Key, double bit: marked by a scan whatever its criteria
    a.delete();
    ftl_hold = 1;
    inject(0, 128'h300, 2);
    hold_commands(0, 5, 1, a);
    wait_all_fetched(a, 2000);
    wait_injected();
    t = submit_tmf(2, 6, TMF_LUN_RESET, 0);
    ring_iq(2);
    wait_state(t, ST_COMPLETED, 3000, "abort-end");
    ftl_hold = 0;
    ftl_release_all(100);
    wait_state(t, ST_RESPONDED, 3000, "TMF response");
    wait_idle(5000, "key double");
    expect_aborted(a, 1, "uncorrectable key");

    // Body, single bit: corrected response
    inject(1, 128'h1 << 40, 1);
    s = submit_command(1, 1);
    ring_iq(1);
    wait_state(s, ST_FETCHED, 2000, "body single");
    wait_injected();
    wait_idle(5000, "body single");

    // Body, double bit in the request ID: the task ends without a response
    inject(1, 128'h3 << 98, 2);
    s = submit_command(1, 1);
    ring_iq(1);
    wait_state(s, ST_FETCHED, 2000, "body double");
    wait_injected();
    wait_state(s, ST_COMPLETED, 2000, "body double");
    wait_cycles(200);
    wait_idle(5000, "body double");

    read_register(CFG_ECC_COUNTS, value);
    if (value[15:0] < 1 || value[31:16] < 1 || value[47:32] != 1 || value[63:48] != 1)
      fail($sformatf("ECC_COUNTS %h: expected key corrected and uncorrectable, one body each", value));
    cfg_write(CFG_ECC_COUNTS, 0);
    expect_register(CFG_ECC_COUNTS, 0, '1);

    // DR-01: single-bit injections while completions and scans run
    traffic_queues = '{0, 1, 2};
    lun_high = 7;
    tmf_keep = 1;
    tmf_lun_low = 8;
    tmf_lun_high = 31;
    traffic_period = 14;
    drop_pct = 70;
    traffic_on = 1;
    body_arms = 0;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(300);
      if (i % 2) begin
        cfg_write(CFG_ECC_BODY_MASK_L, 64'h1 << urange(0, 63));
        cfg_write(CFG_ECC_BODY_MASK_H, 0);
        cfg_write(CFG_ECC_INJECT, 2);
        body_arms++;
      end else begin
        cfg_write(CFG_ECC_KEY_MASK, 64'h1 << urange(0, 33));
        cfg_write(CFG_ECC_INJECT, 1);
      end
      wait_injected();
    end
    traffic_on = 0;
    tmf_keep = 0;
    wait_idle(8000, "DR-01 traffic");
    read_register(CFG_ECC_COUNTS, value);
    if (value[47:32] != body_arms || value[63:48] != 0)
      fail($sformatf("ECC_COUNTS %h after %0d single-bit body injections", value, body_arms));
    cfg_write(CFG_ECC_COUNTS, 0);

    // DR-01: double-bit key written while a scan runs, marked by the next one
    a.delete();
    b.delete();
    ftl_hold = 1;
    drop_pct = 100;
    drop_delay_max = 400;
    hold_commands(0, 1, 2, b);
    wait_all_fetched(b, 2000);
    t = submit_tmf(1, 1, TMF_CLEAR_TASK_SET, 0);
    ring_iq(1);
    wait_state(t, ST_FETCHED, 3000, "scan start");
    cfg_write(CFG_ECC_KEY_MASK, 64'h3 << 20);
    cfg_write(CFG_ECC_INJECT, 1);
    cfg_sync();
    inject_key = 2;
    hold_commands(2, 9, 1, a);
    wait_all_fetched(a, 2000);
    if (ius[a[0]].desc_cycle > ius[t].end_seen)
      note("double-bit key written after the scan ended");
    wait_state(t, ST_RESPONDED, 5000, "TMF response");
    drop_delay_max = 60;
    t = submit_tmf(3, 20, TMF_ABORT_TASK_SET, 0);
    ring_iq(3);
    wait_state(t, ST_COMPLETED, 3000, "abort-end");
    ftl_hold = 0;
    ftl_release_all(100);
    wait_idle(5000, "key during scan");
    expect_aborted(a, 1, "uncorrectable key written during a scan");
    read_register(CFG_ECC_COUNTS, value);
    if (value[31:16] < 1)
      fail($sformatf("ECC_COUNTS %h: no uncorrectable key counted", value));
  endtask

  // Resets: each alone in mid-traffic, both together, and swept across a
  // doorbell crossing
  task automatic restart_pairs(int count);
    for (int q = 0; q < count; q++)
      restore_pair(q);
    cfg_sync();
  endtask

  localparam bit [63:0] ENABLE_BIT = 64'(1) << (CTX_ENABLE - 128);

  // Enable bit of word 2 in the first pairs
  task automatic expect_enables(int count, bit iq_enable, bit oq_enable);
    for (int q = 0; q < count; q++) begin
      expect_register(CFG_IQ_CONTEXT + 16'(4 * q + 2), iq_enable ? ENABLE_BIT : 0, ENABLE_BIT);
      expect_register(CFG_OQ_CONTEXT + 16'(4 * q + 2), oq_enable ? ENABLE_BIT : 0, ENABLE_BIT);
    end
  endtask

  task automatic test_reset();
    bit [63:0] value;
    int        blocked;
    cpl_gap_pct = 0;
    traffic_queues = '{0, 1, 2, 3, 4};
    for (int q = 0; q < 4; q++)
      define_pair(q, 32, 16 * (q + 1), 0, 32, 64, 0, 4, 200, 1);
    define_pair(4, 16, 64, 0, 4, 64, 0, 1, 0, 1);
    restart_pairs(5);
    traffic_period = 10;
    tmf_pct = 5;
    lun_high = 7;
    traffic_on = 1;
    wait_cycles(1000);

    // Pair 4 drains, so that its OQ has room when the reset comes
    traffic_queues = '{0, 1, 2, 3};
    wait_pair_idle(4, 3000, "pair 4 before the fabric reset");
    wait_cycles(200);

    // Fabric reset alone, with a configuration write in the first cycle after
    traffic_on = 0;
    #(0.137);
    reset_fabric();
    cfg_write(CFG_ECC_KEY_MASK, 64'h1_2345_6789);
    wait_cycles(10);
    expect_register(CFG_ECC_KEY_MASK, 64'h1_2345_6789, 64'h3_FFFF_FFFF);
    expect_register(CFG_TASK_COUNT, 0, 64'h1FFF);
    expect_register(CFG_STATUS, 0, '1);
    cfg_write(CFG_ECC_KEY_MASK, 0);

    // Every queue enable is dropped: word 2 of each IQ and OQ reads
    // disabled, and an IQ enabled again is not fetched while its OQ is
    // still disabled
    expect_enables(5, 0, 0);
    iq[4].enabled = 1;
    model_context_reset(4, 0);
    write_context(4, 0);
    expect_register(CFG_IQ_CONTEXT + 4 * 4 + 2, ENABLE_BIT, ENABLE_BIT);
    expect_register(CFG_OQ_CONTEXT + 4 * 4 + 2, 0, ENABLE_BIT);
    blocked = submit_command(4, 1);
    ring_iq(4);
    wait_cycles(300);
    if (ius[blocked].state != ST_QUEUED || iq_ci[4] != 0)
      fail("IQ 4 fetched while OQ 4 is disabled by the fabric reset");
    oq[4].enabled = 1;
    model_context_reset(4, 1);
    write_context(4, 1);
    expect_register(CFG_OQ_CONTEXT + 4 * 4 + 2, ENABLE_BIT, ENABLE_BIT);
    wait_state(blocked, ST_RESPONDED, 2000, "IQ 4 once OQ 4 is enabled");
    wait_idle(3000, "pair 4 after the fabric reset");

    // Room is counted afresh after the reset
    expect_admission(4, 3, "pair 4 after the fabric reset");
    wait_idle(3000, "pair 4 admission after the fabric reset");
    expect_enables(4, 0, 0);
    restart_pairs(4);
    expect_enables(4, 1, 1);
    traffic_on = 1;
    wait_cycles(1500);

    // PCIe reset alone: the engine keeps running; doorbells are rung again
    // in the first cycle after
    db_gap_pct = 0;
    #(0.291);
    reset_pcie();
    wait_cycles(1500);

    // Both together
    traffic_on = 0;
    #(0.411);
    reset_both();
    expect_enables(5, 0, 0);
    restart_pairs(4);
    traffic_on = 1;
    wait_cycles(1000);
    traffic_on = 0;
    wait_idle(8000, "after resets");

    // Sweep each reset's start across a doorbell crossing
    for (int step = 0; step < 16; step++) begin
      int      s;
      realtime rung;
      bit      fabric;
      fabric = step >= 10;
      s = submit_command(0, 1);
      rung = last_db_time;
      ring_iq(0);
      while (last_db_time == rung)
        @(posedge pcie_clk);
      #(0.1 + 0.45 * (fabric ? step - 10 : step));
      if (fabric) begin
        reset_fabric();
        restart_pairs(4);
      end else begin
        reset_pcie();
      end
      wait_idle(4000, $sformatf("reset sweep step %0d", step));
    end
    db_gap_pct = 20;
  endtask

  // Every bank full, then all but one: no slot handed out twice (DR-14);
  // slot 255 dropped early in a scan (second-review case 2); scans under
  // traffic with nearly full banks (DR-03, second-review case 6)
  task automatic test_fullbanks();
    int        waiting [$];
    int        refill [$];
    int        victim;
    int        fence_tmf;
    int        t;
    int        fetched;
    bit [63:0] value;
    quiet_bus();
    desc_ready_pct = 100;
    for (int q = 0; q < 52; q++)
      setup_pair(q, 128, 64, 0, 128, 64, 0, 16, 0, 1);
    cfg_sync();
    ftl_hold = 1;
    for (int i = 0; i < TASK_SLOTS; i++)
      void'(submit_command(i % 48, urange(0, 31)));
    for (int q = 0; q < 48; q++)
      ring_iq(q);
    for (int i = 0; i < 60000 && tag_live.size() < TASK_SLOTS; i++)
      @(posedge clk);

    // CX7: commands wait for a slot with a TMF behind them
    for (int i = 0; i < 8; i++)
      waiting.push_back(submit_command(48, 9));
    fence_tmf = submit_tmf(48, 9, TMF_ABORT_TASK_SET, 0);
    drop_pct = 100;
    ring_iq(48);
    wait_cycles(400);
    if (tag_live.size() != TASK_SLOTS)
      fail($sformatf("%0d tasks allocated, expected every slot (%0d)", tag_live.size(), TASK_SLOTS));
    expect_register(CFG_TASK_COUNT, TASK_SLOTS, 64'h1FFF);

    // Free one bank: the waiting commands go there, and only there
    ftl_release_bank(5);
    for (int i = 0; i < 248; i++)
      refill.push_back(submit_command(49 + i % 3, urange(0, 31)));
    ring_iq(49);
    ring_iq(50);
    ring_iq(51);
    wait_all_fetched(waiting, 5000);
    wait_all_fetched(refill, 3000);
    foreach (waiting[i])
      if (ius[waiting[i]].tag >= 0 && ius[waiting[i]].tag[11:8] != 5)
        fail($sformatf("IU %0d given tag %03h with only bank 5 free", waiting[i], ius[waiting[i]].tag));
    read_register(CFG_ERROR_COUNTS, value);
    if (value != 0)
      fail($sformatf("ERROR_COUNTS %h with only good IUs", value));
    read_register(CFG_STATUS, value);
    $display("note: STATUS %h after the refill", value);
    wait_state(fence_tmf, ST_RESPONDED, 8000, "CX7 TMF");
    expect_aborted(waiting, 1, "CX7 allocated behind the fence");
    foreach (refill[i])
      if (ius[refill[i]].tag >= 0 && ius[refill[i]].tag[11:8] != 5)
        fail($sformatf("IU %0d given tag %03h with only bank 5 free", refill[i], ius[refill[i]].tag));

    // Case 2: the FTL drops slot 255 as the scan starts
    victim = -1;
    foreach (tag_live[tag])
      if (tag[7:0] == 8'hFF) begin
        victim = tag_live[tag];
        break;
      end
    if (victim < 0) begin
      fail("no task holds slot 255 with every bank full");
    end else begin
      int list [$];
      list.push_back(victim);
      drop_pct = 100;
      t = submit_tmf(48, ius[victim].lun, TMF_LUN_RESET, 0);
      ring_iq(48);
      wait_state(t, ST_RESPONDED, 20000, "case 2 TMF");
      wait_state(victim, ST_RESPONDED, 20000, "slot 255 task");
      expect_aborted(list, 1, "case 2 slot 255");
    end

    // DR-03, case 6 and CX6: scans back to back under one command every 8
    // cycles, with key write queues filling in nearly full banks
    ftl_release_some(12, 300);
    wait_cycles(400);
    ftl_hold = 0;
    cpl_delay_min = 150;
    cpl_delay_max = 350;
    drop_pct = 10;
    scan_duration_max = 0;
    scan_duration_min = NEVER;
    for (int q = 0; q < 48; q++)
      traffic_queues.push_back(q);
    traffic_period = 8;
    tmf_keep = 1;
    traffic_on = 1;
    wait_cycles(6000);
    traffic_on = 0;
    tmf_keep = 0;
    if (scan_duration_max > 262 || scan_duration_min < 250)
      fail($sformatf("scan took %0d to %0d cycles under traffic, expected 256 to 262",
                     scan_duration_min, scan_duration_max));
    $display("note: scans under traffic took %0d to %0d cycles", scan_duration_min, scan_duration_max);
    ftl_release_all(3000);
  endtask

  // AXI errors, unknown IU types, completions for a free tag
  task automatic test_errors();
    int s;
    setup_pair(0, 16, 64, 0, 16, 64, 0);
    setup_pair(1, 32, 16, 0, 16, 64, 0);
    setup_pair(2, 16, 64, 0, 16, 32, 0);
    cfg_sync();

    // Unknown IU types, one element each, between good IUs
    void'(submit_command(1, 2));
    void'(submit_unknown(1, 8'h00));
    void'(submit_unknown(1, 8'hFF));
    void'(submit_command(1, 2));
    void'(submit_unknown(1, IU_RESPONSE));
    void'(submit_tmf(1, 2, TMF_ABORT_TASK, 16'hFFFF));
    void'(submit_command(1, 2));
    ring_iq(1);
    wait_idle(5000, "unknown IUs");

    // AXI read error: the IU is dropped and its element consumed
    inject_rresp = 1;
    drop_next = 1;
    void'(submit_command(0, 2));
    ring_iq(0);
    wait_cycles(300);
    void'(submit_command(0, 2));
    ring_iq(0);
    wait_idle(5000, "read error");

    // AXI read error while the parser is held by a stopped descriptor link:
    // the error IU waits behind a command and is counted once
    desc_ready_pct = 0;
    for (int i = 0; i < 8; i++)
      void'(submit_command(0, 2));
    ring_iq(0);
    wait_cycles(300);
    inject_rresp = 1;
    drop_next = 1;
    void'(submit_command(1, 2));
    ring_iq(1);
    wait_cycles(300);
    desc_ready_pct = 85;
    wait_idle(5000, "read error behind a held command");
    expect_register(CFG_ERROR_COUNTS, 64'(exp_read_error) << 32, 64'hFFFF_0000_0000);

    // AXI write errors are counted
    for (int i = 0; i < 2; i++) begin
      inject_bresp = 1;
      exp_write_error++;
      void'(submit_command(2, 2));
      ring_iq(2);
      wait_idle(5000, "write error");
    end

    // Completions for a free tag, with and without sense beats
    free_tag_queue.push_back(12'h0AB);
    free_tag_sense.push_back(0);
    free_tag_queue.push_back(12'h1FF);
    free_tag_sense.push_back(1);
    exp_free_tag += 2;
    wait_cycles(100);
    s = submit_command(2, 3);
    ring_iq(2);
    wait_idle(5000, "free tag");

    expect_register(CFG_ERROR_COUNTS,
                    {16'(exp_free_tag), 16'(exp_read_error), 16'(exp_unknown), 16'(exp_write_error)}, '1);
    cfg_write(CFG_ERROR_COUNTS, 0);
    expect_register(CFG_ERROR_COUNTS, 0, '1);
  endtask

  // Protocol model counterexamples, replayed as directed tests
  task automatic test_cases();
    int        list [$];
    int        x [$];
    int        t1;
    int        t2;
    int        t3;
    int        d;
    int        a;
    int        b;
    int        c;
    int        start_pi;
    quiet_bus();

    // CX1: a 3-element OQ with n = 1 takes the response in revision A
    setup_pair(1, 4, 64, 0, 3, 64, 0);
    cfg_sync();
    a = submit_command(1, 0);
    ring_iq(1);
    wait_state(a, ST_RESPONDED, 3000, "CX1");
    if (oq_pi[1] != 1)
      fail($sformatf("CX1: response not at OQ 1 element 0 (PI %0d)", oq_pi[1]));
    wait_idle(3000, "CX1");

    // CX2: owed count in the admission; the second TMF waits for space
    setup_pair(0, 3, 64, 0, 2, 64, 0);
    cfg_sync();
    oq_stall[0] = 1;
    t1 = submit_tmf(0, 1, TMF_ABORT_TASK_SET, 0);
    t2 = submit_tmf(0, 1, TMF_ABORT_TASK_SET, 0);
    ring_iq(0);
    wait_state(t1, ST_RESPONDED, 3000, "CX2 first TMF");
    wait_cycles(600);
    if (ius[t2].state != ST_QUEUED || iq_ci[0] != 1)
      fail($sformatf("CX2: second TMF fetched with OQ 0 full (state %0d, CI %0d)", ius[t2].state, iq_ci[0]));
    oq_stall[0] = 0;
    wait_state(t2, ST_RESPONDED, 3000, "CX2 second TMF");
    wait_idle(3000, "CX2");

    // CX3 (revision A form): a full OQ never holds the completion link
    setup_pair(2, 3, 64, 0, 4, 64, 0);
    setup_pair(3, 3, 64, 0, 4, 64, 0);
    cfg_sync();
    oq_stall[2] = 1;
    a = submit_command(2, 0);
    ring_iq(2);
    wait_state(a, ST_RESPONDED, 3000, "CX3 first");
    ftl_hold = 1;
    a = submit_command(2, 0);
    b = submit_command(2, 0);
    c = submit_command(3, 0);
    ring_iq(2);
    ring_iq(3);
    x = '{a, b, c};
    wait_all_fetched(x, 3000);
    ftl_release_all(1);
    wait_state(c, ST_RESPONDED, 200, "CX3 command on the other queue");
    wait_state(b, ST_RESPONDED, 200, "CX3 last free elements");
    ftl_hold = 0;
    oq_stall[2] = 0;
    wait_idle(3000, "CX3");

    // CX4: the hold stops TMF IUs of the queue too
    setup_pair(4, 8, 32, 0, 8, 64, 0);
    setup_pair(5, 8, 64, 0, 8, 64, 0);
    cfg_sync();
    ftl_hold = 1;
    drop_pct = 100;
    drop_delay_min = 300;
    drop_delay_max = 400;
    hold_commands(5, 2, 2, list);
    wait_all_fetched(list, 3000);
    t1 = submit_tmf(5, 2, TMF_ABORT_TASK_SET, 0);
    ring_iq(5);
    wait_state(t1, ST_FETCHED, 3000, "CX4 T1");
    t2 = submit_tmf(4, 3, TMF_LUN_RESET, 0);
    t3 = submit_tmf(4, 3, TMF_ABORT_TASK_SET, 0);
    d = submit_command(4, 3);
    ring_iq(4);
    wait_state(t3, ST_RESPONDED, 5000, "CX4 T3");
    drop_delay_min = 1;
    drop_delay_max = 60;
    ftl_hold = 0;
    ftl_release_all(50);
    wait_idle(3000, "CX4");
    x = '{d};
    expect_aborted(x, 0, "CX4 command behind T3");

    // CX5: a marked task completed before the FTL takes the abort-start
    list.delete();
    ftl_hold = 1;
    drop_pct = 0;
    committed_pct = 100;
    hold_commands(5, 4, 1, list);
    wait_all_fetched(list, 3000);
    desc_ready_pct = 0;
    t1 = submit_tmf(5, 4, TMF_ABORT_TASK_SET, 0);
    ring_iq(5);
    wait_cycles(500);
    ftl_release_all(1);
    wait_state(list[0], ST_COMPLETED, 500, "CX5 completion");
    wait_cycles(20);
    desc_ready_pct = 100;
    wait_state(t1, ST_RESPONDED, 3000, "CX5 TMF");
    ftl_hold = 0;
    committed_pct = 30;
    wait_idle(3000, "CX5");
    expect_aborted(list, 1, "CX5 marked before its completion");
    if (ius[t1].resp_with != 1 || ius[t1].resp_without != 0)
      fail($sformatf("CX5: TMF counts %0d and %0d, expected 0 and 1", ius[t1].resp_without, ius[t1].resp_with));
    drop_pct = 100;

    // CX8: the FTL returns a dropped task only after the abort-end; the
    // bench's FTL follows the rule and the scan marks the task
    list.delete();
    ftl_hold = 1;
    hold_commands(5, 6, 3, list);
    wait_all_fetched(list, 3000);
    run_tmf(3, 6, TMF_LUN_RESET, 0, t1);
    ftl_hold = 0;
    ftl_release_all(50);
    wait_idle(3000, "CX8");
    expect_aborted(list, 1, "CX8 dropped task");
  endtask

  // Everything random
  task automatic test_random();
    int pairs;
    arready_pct = urange(30, 100);
    awready_pct = urange(30, 100);
    wready_pct = urange(30, 100);
    rlat_max = urange(3, 40);
    blat_max = urange(3, 40);
    desc_ready_pct = urange(30, 100);
    cpl_delay_max = urange(30, 800);
    drop_pct = urange(0, 100);
    scan_cpl_pct = urange(0, 100);
    irq_ready_pct = urange(20, 100);
    db_gap_pct = urange(0, 60);
    consume_pct = urange(5, 100);
    pairs = urange(3, 12);
    for (int q = 0; q < pairs; q++) begin
      int qq;
      int ie;
      int oe;
      qq = urange(0, 63);
      while (iq[qq].enabled)
        qq = (qq + 1) % 64;
      ie = 16 * urange(1, 8);
      oe = 16 * urange(1, 8);
      setup_pair(qq, urange((64 + ie - 1) / ie + 1, 40), ie, 16 * urange(0, 255),
                 urange(ceil_div(64, oe) + 1, 40), oe, 16 * urange(0, 255),
                 urange(0, 6), urange(0, 1) * urange(1, 500), urange(0, 1));
      traffic_queues.push_back(qq);
    end
    cfg_sync();
    traffic_period = urange(8, 20);
    tmf_pct = urange(0, 15);
    unknown_pct = urange(0, 3);
    lun_high = urange(0, 31);
    traffic_on = 1;
    wait_cycles(6000);
    traffic_on = 0;
  endtask

  // ==========================================================================
  // Engine defects
  // ==========================================================================

  task automatic wait_completed(int s, int limit);
    int waited;
    waited = 0;
    while (ius[s].cpl_cycle == NEVER && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_interrupts(int q, int count, int limit);
    int waited;
    waited = 0;
    while (oq_irqs[q] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Held command of pair q, fetched and with its CI written back
  task automatic held_command(int q, string name, output int s);
    ftl_hold = 1;
    s = submit_command(q, 1);
    ring_iq(q);
    wait_state(s, ST_FETCHED, 2000, name);
    wait_cycles(blat_max + 40);
    ftl_hold = 0;
  endtask

  // D1: one response, coalescing count 1 and no time-out
  task automatic defect_irq_order(int q, bit hold_wready, string name);
    int     s;
    int     taken;
    longint acked;
    held_command(q, name, s);
    taken = oq_irqs[q];
    acked = oq_ack_cycle[q];
    if (hold_wready)
      wready_low_until = NEVER;
    set_due(s, cycle);
    wait_completed(s, 500);
    if (hold_wready)
      wready_low_until = ius[s].cpl_cycle + 301;
    wait_interrupts(q, taken + 1, 3000);
    wait_cycles(100);
    if (oq_irqs[q] != taken + 1)
      fail($sformatf("%s: OQ %0d took %0d interrupts for one response", name, q, oq_irqs[q] - taken));
    else if (oq_ack_cycle[q] == acked || irq_raised[q] <= oq_ack_cycle[q])
      fail($sformatf("%s: interrupt of OQ %0d at cycle %0d (%0d after the completion), PI write-back answered at cycle %0d",
                     name, q, irq_raised[q], irq_raised[q] - ius[s].cpl_cycle, oq_ack_cycle[q]));
    wait_pair_idle(q, 3000, name);
  endtask

  // D3: the configuration packet is taken gap cycles after the completion's
  // last beat
  function automatic void check_gap(int gap, string name);
    if (cfg_gap_seen != gap)
      fail($sformatf("%s: configuration packet taken %0d cycles after the completion, expected %0d",
                     name, cfg_gap_seen, gap));
  endfunction

  task automatic clear_error_counts();
    cfg_write(CFG_ERROR_COUNTS, 0);
    cfg_sync();
    exp_write_error = 0;
    exp_unknown = 0;
    exp_read_error = 0;
    exp_free_tag = 0;
  endtask

  task automatic defect_free_tag_read(int gap);
    string name;
    int    t;
    name = $sformatf("D3 ERROR_COUNTS read %0d cycles after a free-tag completion", gap);
    clear_error_counts();
    cfg_behind = gap;
    cfg_armed = 0;
    cfg_gap_seen = -1;
    free_tag_queue.push_back(12'h0C0 + gap);
    free_tag_sense.push_back(0);
    t = cfg_read(CFG_ERROR_COUNTS);
    wait_read(t, 500);
    cfg_behind = -1;
    check_gap(gap, name);
    if (rb_data.exists(t) && rb_data[t][63:48] != 1)
      fail($sformatf("%s: free-tag count %0d, expected 1", name, rb_data[t][63:48]));
  endtask

  task automatic defect_free_tag_clear(int gap);
    string name;
    int    waited;
    name = $sformatf("D3 ERROR_COUNTS write %0d cycles after a free-tag completion", gap);
    clear_error_counts();
    cfg_behind = gap;
    cfg_armed = 0;
    cfg_gap_seen = -1;
    free_tag_queue.push_back(12'h0D0 + gap);
    free_tag_sense.push_back(0);
    cfg_write(CFG_ERROR_COUNTS, 64'h5A);
    waited = 0;
    while (cfg_queue.size() > 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    cfg_behind = -1;
    check_gap(gap, name);
    begin
      bit [63:0] value;
      read_register(CFG_ERROR_COUNTS, value);
      if (value[63:48] != 0)
        fail($sformatf("%s: free-tag count %0d after the clear, expected 0", name, value[63:48]));
    end
  endtask

  task automatic defect_task_count(int q, int gap, bit sense);
    string     name;
    int        s;
    int        t;
    bit [63:0] value;
    name = $sformatf("D3 TASK_COUNT read %0d cycles after the last beat of a task completion", gap);
    if (sense)
      name = {name, " with sense data"};
    held_command(q, name, s);
    read_register(CFG_TASK_COUNT, value);
    if (value[12:0] != 1)
      fail($sformatf("%s: TASK_COUNT %0d with one task held", name, value[12:0]));
    ius[s].cpl_sense = sense;
    ius[s].sense = sense ? {rand64(), rand64(), rand64(), rand64()} : '0;
    cfg_behind = gap;
    cfg_armed = 0;
    cfg_gap_seen = -1;
    t = cfg_read(CFG_TASK_COUNT);
    set_due(s, cycle);
    wait_read(t, 500);
    cfg_behind = -1;
    check_gap(gap, name);
    if (rb_data.exists(t) && rb_data[t][12:0] != 0)
      fail($sformatf("%s: TASK_COUNT %0d, expected 0", name, rb_data[t][12:0]));
    wait_pair_idle(q, 3000, name);
  endtask

  task automatic defect_body_count(int q, int gap);
    string     name;
    int        s;
    int        t;
    bit [63:0] value;
    name = $sformatf("D3 ECC_COUNTS read %0d cycles after a completion with a corrected body", gap);
    cfg_write(CFG_ECC_COUNTS, 0);
    inject(1, 128'h1 << (40 + gap), 1);
    held_command(q, name, s);
    read_register(CFG_ECC_INJECT, value);
    if (value[1] != 0)
      fail($sformatf("%s: body injection still armed after the allocation", name));
    cfg_behind = gap;
    cfg_armed = 0;
    cfg_gap_seen = -1;
    t = cfg_read(CFG_ECC_COUNTS);
    set_due(s, cycle);
    wait_read(t, 500);
    cfg_behind = -1;
    check_gap(gap, name);
    if (rb_data.exists(t) && rb_data[t][47:32] != 1)
      fail($sformatf("%s: corrected body count %0d, expected 1", name, rb_data[t][47:32]));
    wait_pair_idle(q, 3000, name);
  endtask

  // D4: interrupts wait in the poster while sb_irq_ready is low
  task automatic defect_double_irq(int round);
    int list [$];
    irq_ready_pct = 0;
    for (int q = 0; q < 32; q++)
      setup_pair(q, 16, 64, 0, 16, 64, 0, urange(0, 1), urange(1, 8), 1);
    cfg_sync();
    for (int q = 0; q < 32; q++) begin
      list.push_back(submit_command(q, 2));
      ring_iq(q);
    end
    foreach (list[i])
      wait_state(list[i], ST_RESPONDED, 3000, "D4 response");
    wait_cycles(300);
    irq_ready_pct = 100;
    wait_cycles(600);
    for (int q = 0; q < 32; q++)
      if (oq_irqs[q] != 1)
        fail($sformatf("D4 round %0d: OQ %0d took %0d interrupts for one response (count %0d, time-out %0d)",
                       round, q, oq_irqs[q], oq[q].coalesce, oq[q].timeout));
  endtask

  // D5: the run starts its registers and SRAMs from random values
  // (+verilator+rand+reset+2), because rows that start at zero hide unwritten
  // bits
  task automatic defect_oq_word3(int q, bit enable);
    ring_t     r;
    bit [63:0] value;
    bit [15:0] address;
    bit [255:0] w;
    r = '{base: rand64() & ~64'hF, wb: rand64() & ~64'h3, size: urange(2, 4096), esize: 16 * urange(1, 8),
          enabled: enable, coalesce: urange(0, 255), timeout: urange(0, 65535), irq_enable: 1};
    w = ring_word(r, 1);
    address = CFG_OQ_CONTEXT + 16'(q * 4);
    cfg_write(address + 0, w[63:0]);
    cfg_write(address + 1, w[127:64]);
    cfg_write(address + 2, w[191:128]);
    read_register(address + 3, value);
    if (value[63:60] != 0)
      fail($sformatf("D5 OQ %0d word 3 after writes of words 0 to 2: %h, bits [63:60] must read zero",
                     q, value));
    if (enable) begin
      cfg_write(address + 2, '0);
      cfg_sync();
    end
  endtask

  // D2: keys still in the spill queue when the next TMF arrives
  localparam int SPILL_QUEUES   = 16;
  localparam int SPILL_TMF_PAIR = 16;
  localparam int SPILL_LUN      = 30;
  localparam int SPILL_COMMANDS = 30;
  localparam int SPILL_MARGIN   = 8;

  // Bank 0 task of another LUN in a slot that the running scan passed
  // SPILL_MARGIN cycles before, or in the lowest slot once the scan has ended
  function automatic int spill_victim(int t);
    int last;
    last = 255;
    if (ius[t].end_seen == NEVER) begin
      last = int'(cycle - ius[t].start_seen) - SPILL_MARGIN;
      if (last > 255)
        last = 255;
    end
    for (int slot = last; slot >= 0; slot--)
      if (tag_live.exists(slot)) begin
        int s;
        s = tag_live[slot];
        if (ius[s].lun != SPILL_LUN && ius[s].due == NEVER && ius[s].drop_tmf < 0 && s != ftl_sending)
          return s;
      end
    return -1;
  endfunction

  task automatic defect_spilled_keys();
    int list [$];
    int earlier [$];
    int t1;
    int t2;
    int freed;
    int allocated;
    int waited;
    int behind;
    int marked;
    int queue_depth;
    quiet_bus();
    sense_pct = 0;
    drop_pct = 100;
    ftl_hold = 1;
    for (int q = 0; q < SPILL_QUEUES; q++)
      setup_pair(q, 128, 64, 0, 128, 64, 0);
    setup_pair(SPILL_TMF_PAIR, 8, 64, 0, 8, 64, 0);
    cfg_sync();

    // Every slot busy with held tasks of LUNs 0 to 29
    for (int i = 0; i < TASK_SLOTS; i++)
      void'(submit_command(i % SPILL_QUEUES, urange(0, SPILL_LUN - 1)));
    for (int q = 0; q < SPILL_QUEUES; q++)
      ring_iq(q);
    waited = 0;
    while (tag_live.size() < TASK_SLOTS && waited < 20 * TASK_SLOTS) begin
      @(posedge clk);
      waited++;
    end
    if (tag_live.size() < TASK_SLOTS) begin
      fail($sformatf("D2: %0d of %0d slots busy after %0d cycles", tag_live.size(), TASK_SLOTS, waited));
      return;
    end

    // No command uses LUN 31, so the scan matches nothing and holds every key port
    t1 = submit_tmf(SPILL_TMF_PAIR, 31, TMF_ABORT_TASK, int'(rand32() % 65536));
    ring_iq(SPILL_TMF_PAIR);
    wait_state(t1, ST_FETCHED, 3000, "D2 first scan");
    if (ius[t1].start_seen == NEVER)
      return;

    // Commands of LUN 30 and a LUN RESET behind them
    for (int i = 0; i < SPILL_COMMANDS; i++)
      list.push_back(submit_command(i % SPILL_QUEUES, SPILL_LUN));
    for (int q = 0; q < SPILL_QUEUES; q++)
      ring_iq(q);
    t2 = submit_tmf(SPILL_TMF_PAIR, SPILL_LUN, TMF_LUN_RESET, 0);
    ring_iq(SPILL_TMF_PAIR);

    // The FTL frees bank 0 slots behind the scan pointer, one ahead of the
    // commands, so that every allocation lands behind the pointer and its
    // key waits for the port
    freed = 0;
    allocated = 0;
    waited = 0;
    while (allocated < SPILL_COMMANDS && waited < 4000) begin
      @(posedge clk);
      waited++;
      allocated = 0;
      foreach (list[i])
        if (ius[list[i]].desc_cycle != NEVER)
          allocated++;
      if (freed - allocated < 1 && freed < SPILL_COMMANDS) begin
        int s;
        s = spill_victim(t1);
        if (s >= 0) begin
          set_due(s, cycle);
          freed++;
        end
      end
    end
    if (allocated < SPILL_COMMANDS)
      fail($sformatf("D2: %0d of %0d commands allocated with slots freed", allocated, SPILL_COMMANDS));

    // Keys beyond the bank queue can only be in the spill queue at the scan end
    queue_depth = BANKS_DEFAULT < 8 ? 8 : 4;
    behind = 0;
    foreach (list[i])
      if (ius[list[i]].tag < 256 && ius[list[i]].desc_cycle > ius[t1].start_seen &&
          ius[list[i]].desc_cycle < ius[t1].end_seen)
        behind++;
    $display("note: D2: %0d keys allocated in bank 0 during the first scan, %0d fit the bank queue",
             behind, queue_depth);
    if (behind <= queue_depth)
      fail($sformatf("D2: %0d keys allocated in bank 0 during the first scan, so none waited in the spill queue",
                     behind));

    wait_state(t2, ST_RESPONDED, 20000, "D2 LUN RESET");
    ftl_hold = 0;
    ftl_release_all(2 * TASK_SLOTS);
    wait_idle(60000, "D2");

    // Every LUN 30 task allocated before the LUN RESET scan is marked
    earlier.delete();
    foreach (list[i])
      if (ius[list[i]].desc_cycle < ius[t2].start_seen)
        earlier.push_back(list[i]);
    marked = earlier.size();
    expect_aborted(earlier, 1, "D2: allocated before the LUN RESET scan");
    if (ius[t2].resp_without + ius[t2].resp_with != marked)
      fail($sformatf("D2: LUN RESET counts %0d and %0d, expected %0d marked tasks",
                     ius[t2].resp_without, ius[t2].resp_with, marked));
  endtask

  task automatic test_defects();
    quiet_bus();
    // Another test of the run may have ended with a reset, which stops the
    // interrupt checks. The engine is idle here, so they can start again.
    irq_check = 1;

    // D5 first, while the OQ rows hold their power-up contents
    for (int q = 40; q < 56; q++)
      defect_oq_word3(q, q % 2);

    // D1: data held on W, then late write responses
    setup_pair(56, 16, 64, 0, 16, 64, 0, 1, 0, 1);
    cfg_sync();
    defect_irq_order(56, 1, "D1 axi_wready low for 300 cycles");
    blat_min = 150;
    blat_max = 150;
    defect_irq_order(56, 0, "D1 write responses 150 cycles late");
    blat_min = 2;
    blat_max = 2;

    // D3: configuration packets right behind completions
    setup_pair(57, 16, 64, 0, 16, 64, 0, 1, 0, 0);
    cfg_sync();
    for (int gap = 1; gap <= 5; gap++)
      defect_free_tag_read(gap);
    for (int gap = 1; gap <= 3; gap++) begin
      defect_task_count(57, gap, 0);
      defect_task_count(57, gap, 1);
    end
    for (int gap = 1; gap <= 4; gap++)
      defect_body_count(57, gap);
    for (int gap = 1; gap <= 5; gap++)
      defect_free_tag_clear(gap);
    clear_error_counts();

    // D4: time-outs expire while interrupts wait for the crossing
    cpl_delay_min = 8;
    cpl_delay_max = 30;
    sense_pct = 0;
    for (int round = 0; round < 5; round++)
      defect_double_irq(round);
    drain("D4");

    // D2: keys still in the spill queue at the next TMF
    defect_spilled_keys();
  endtask

  // ==========================================================================
  // Key write queues under back-to-back scans
  // ==========================================================================

  localparam int KEYQUEUE_COMMAND_QUEUES = 48;
  localparam int KEYQUEUE_TMF_QUEUES     = 4;
  localparam int KEYQUEUE_TMFS_OPEN      = 3;
  localparam int KEYQUEUE_LUN            = 31;
  localparam int KEYQUEUE_MARGIN         = 8;
  localparam int KEYQUEUE_WARM_SCANS     = 2;
  localparam int KEYQUEUE_SCANS          = 8;
  localparam int KEYQUEUE_GAP            = 16;
  localparam int KEYQUEUE_SCAN_PERIOD    = 320;

  real    keyqueue_limit  = 8.0;
  int     keyqueue_free   = BANKS_DEFAULT;
  int     keyqueue_period = 7;
  int     keyqueue_credit;
  int     keyqueue_queue;
  int     keyqueue_tmfs;
  int     keyqueue_bank;
  int     keyqueue_due [$];
  longint keyqueue_next_completion;
  longint keyqueue_scan_seen;
  longint keyqueue_window_start;
  longint keyqueue_stall_from = -1;
  int     keyqueue_stalls;
  longint keyqueue_stall_cycles;

  // Host
  function automatic void keyqueue_offer();
    int q;
    keyqueue_credit++;
    if (keyqueue_credit < keyqueue_period)
      return;
    q = keyqueue_queue;
    if (submit_command(q, urange(0, KEYQUEUE_LUN - 1)) >= 0) begin
      ring_iq(q);
      keyqueue_credit -= keyqueue_period;
      keyqueue_queue = (q + 1) % KEYQUEUE_COMMAND_QUEUES;
    end
  endfunction

  // No command uses LUN 31, so that no scan marks a task
  function automatic void keyqueue_supply_tmfs();
    int q;
    int t;
    if (tmfs_in_flight() >= KEYQUEUE_TMFS_OPEN)
      return;
    q = KEYQUEUE_COMMAND_QUEUES + keyqueue_tmfs % KEYQUEUE_TMF_QUEUES;
    t = submit_tmf(q, KEYQUEUE_LUN, FUNCTIONS[keyqueue_tmfs % 4], int'(rand32() % 65536));
    if (t >= 0) begin
      open_tmfs.push_back(t);
      ring_iq(q);
      keyqueue_tmfs++;
    end
  endfunction

  // A task completes no sooner than 16 cycles after its descriptor, twice
  // the interface's minimum
  function automatic bit keyqueue_may_complete(int tag);
    int s;
    if (!tag_live.exists(tag))
      return 0;
    s = tag_live[tag];
    return ius[s].due == NEVER && ius[s].drop_tmf < 0 && s != ftl_sending &&
           cycle >= ius[s].desc_cycle + 16;
  endfunction

  // FTL
  // All but keyqueue_free slots stay busy. In passed order each bank in turn
  // loses the task of the highest slot that the scan passed at least
  // KEYQUEUE_MARGIN cycles before, counted from the abort-start at the pin,
  // so that the freed slot gives its bank no key write cycle in this scan.
  // Nothing completes between scans, so that only those slots are free at
  // the next scan start.
  function automatic void keyqueue_complete(bit passed);
    int kept [$];
    int tag;
    foreach (keyqueue_due[i]) begin
      int s;
      s = keyqueue_due[i];
      if (tag_live.exists(ius[s].tag) && tag_live[ius[s].tag] == s)
        kept.push_back(s);
    end
    keyqueue_due = kept;
    if (active_tmf >= 0)
      keyqueue_scan_seen = cycle;
    if (cycle < keyqueue_next_completion ||
        tag_live.size() - keyqueue_due.size() <= TASK_SLOTS - keyqueue_free)
      return;

    tag = -1;
    if (passed && active_tmf >= 0) begin
      int last;
      last = int'(cycle - ius[active_tmf].start_seen) - KEYQUEUE_MARGIN;
      if (last > 255)
        last = 255;
      for (int k = 0; k < BANKS_DEFAULT && tag < 0; k++) begin
        int bank;
        bank = (keyqueue_bank + k) % BANKS_DEFAULT;
        for (int slot = last; slot >= 0 && tag < 0; slot--)
          if (keyqueue_may_complete(bank * 256 + slot)) begin
            tag = bank * 256 + slot;
            keyqueue_bank = (bank + 1) % BANKS_DEFAULT;
          end
      end
    end else if (!passed || cycle > keyqueue_scan_seen + 64) begin
      // a missing scan must not stop the FTL
      for (int tries = 0; tries < 64 && tag < 0; tries++) begin
        int candidate;
        candidate = urange(0, BANKS_DEFAULT - 1) * 256 + urange(0, 255);
        if (keyqueue_may_complete(candidate))
          tag = candidate;
      end
    end
    if (tag < 0)
      return;
    set_due(tag_live[tag], cycle);
    keyqueue_due.push_back(tag_live[tag]);
    keyqueue_next_completion = cycle + 4;
  endfunction

  // Allocator stalls as seen from the ports
  // A stall is a gap of 16 cycles or more between command descriptors
  // during a scan, while a slot is free and a command has been rung for
  // 16 cycles or more without a descriptor.
  function automatic bit keyqueue_command_waits();
    for (int q = 0; q < KEYQUEUE_COMMAND_QUEUES; q++)
      if (iq_expect[q].size() > 0 && ius[iq_expect[q][0]].db_cycle + KEYQUEUE_GAP <= cycle)
        return 1;
    return 0;
  endfunction

  function automatic void keyqueue_watch();
    longint last;
    last = command_times.size() > 0 ? command_times[$] : keyqueue_window_start;
    if (keyqueue_stall_from >= 0 && last > keyqueue_stall_from) begin
      keyqueue_stalls++;
      keyqueue_stall_cycles += last - keyqueue_stall_from;
      keyqueue_stall_from = -1;
    end
    if (keyqueue_stall_from < 0 && active_tmf >= 0 && cycle >= last + KEYQUEUE_GAP &&
        tag_live.size() < TASK_SLOTS && keyqueue_command_waits())
      keyqueue_stall_from = last;
  endfunction

  task automatic keyqueue_cycles(bit passed, int scans, int limit, string where);
    int first;
    int waited;
    first = scan_count;
    waited = 0;
    while (scan_count < first + scans && waited < limit) begin
      @(posedge clk);
      keyqueue_offer();
      keyqueue_supply_tmfs();
      keyqueue_complete(passed);
      if (measuring)
        keyqueue_watch();
      waited++;
    end
    if (scan_count < first + scans)
      fail($sformatf("%s: %0d of %0d scans ended in %0d cycles", where, scan_count - first, scans, limit));
  endtask

  task automatic keyqueue_phase(string name, bit passed, output real command_interval);
    longint window;
    real    response_interval;
    int     most;
    int     fewest;
    int     counted;
    int     allocated;
    keyqueue_cycles(passed, KEYQUEUE_WARM_SCANS, 4000, {name, " warm-up"});

    // Measured window of whole scan periods, from one abort-end to another
    command_times.delete();
    response_times.delete();
    keyqueue_window_start = cycle;
    keyqueue_stall_from = -1;
    keyqueue_stalls = 0;
    keyqueue_stall_cycles = 0;
    measuring = 1;
    keyqueue_cycles(passed, KEYQUEUE_SCANS, 8000, name);
    measuring = 0;
    if (keyqueue_stall_from >= 0) begin
      keyqueue_stalls++;
      keyqueue_stall_cycles += cycle - keyqueue_stall_from;
    end
    window = cycle - keyqueue_window_start;
    command_interval  = real'(window) / real'(command_times.size() > 0 ? command_times.size() : 1);
    response_interval = real'(window) / real'(response_times.size() > 0 ? response_times.size() : 1);
    $display("FIGURE keyqueue_%s_command_interval_cycles %0.2f", name, command_interval);
    $display("FIGURE keyqueue_%s_response_interval_cycles %0.2f", name, response_interval);
    if (window > KEYQUEUE_SCANS * KEYQUEUE_SCAN_PERIOD)
      fail($sformatf("%s: %0d scans took %0d cycles, so they did not run back to back",
                     name, KEYQUEUE_SCANS, window));

    // Allocations during each scan of the window, by bank
    most = 0;
    fewest = TASK_SLOTS;
    counted = 0;
    allocated = 0;
    foreach (tmf_list[i]) begin
      int t;
      int total;
      int bank_count [BANKS_DEFAULT];
      t = tmf_list[i];
      if (ius[t].start_seen < keyqueue_window_start || ius[t].end_seen == NEVER)
        continue;
      total = 0;
      foreach (bank_count[b])
        bank_count[b] = 0;
      for (int s = 0; s < iu_count; s++)
        if (ius[s].kind == KIND_COMMAND && ius[s].desc_cycle >= ius[t].start_seen &&
            ius[s].desc_cycle < ius[t].end_seen) begin
          bank_count[ius[s].tag[11:8]]++;
          total++;
        end
      foreach (bank_count[b])
        if (bank_count[b] > most)
          most = bank_count[b];
      if (total < fewest)
        fewest = total;
      allocated += total;
      counted++;
    end
    $display("note: keyqueue %s: %0d cycles, %0d scans (%0.1f cycles each), %0d commands, %0d responses",
             name, window, KEYQUEUE_SCANS, real'(window) / KEYQUEUE_SCANS, command_times.size(),
             response_times.size());
    $display("note: keyqueue %s: %0d scans counted, %0.1f allocations per scan (fewest %0d), at most %0d in one bank",
             name, counted, counted > 0 ? real'(allocated) / counted : 0.0, fewest, most);
    $display("note: keyqueue %s: %0d allocator stalls of %0d cycles in all (gaps of %0d or more in a scan with a command waiting and a slot free)",
             name, keyqueue_stalls, keyqueue_stall_cycles, KEYQUEUE_GAP);
  endtask

  // --------------------------------------------------------------------------
  // Every free slot in bank 0
  // --------------------------------------------------------------------------

  localparam int BANK0_FREE     = 48;
  localparam int BANK0_WARM_UP  = 4000;
  localparam int BANK0_WINDOW   = 20000;

  int bank0_due [$];

  // The FTL keeps 48 slots free and completes only tasks of bank 0 whose
  // slot the running scan passed, each 8 to 30 cycles after its descriptor
  function automatic void bank0_complete();
    int kept [$];
    int last;
    foreach (bank0_due[i])
      if (tag_live.exists(ius[bank0_due[i]].tag) && tag_live[ius[bank0_due[i]].tag] == bank0_due[i])
        kept.push_back(bank0_due[i]);
    bank0_due = kept;
    if (active_tmf < 0 || cycle < keyqueue_next_completion ||
        TASK_SLOTS - tag_live.size() + bank0_due.size() >= BANK0_FREE)
      return;
    last = int'(cycle - ius[active_tmf].start_seen) - KEYQUEUE_MARGIN;
    if (last > 255)
      last = 255;
    for (int slot = last; slot >= 0; slot--) begin
      int s;
      if (!tag_live.exists(slot))
        continue;
      s = tag_live[slot];
      if (ius[s].due == NEVER && s != ftl_sending && cycle >= ius[s].desc_cycle + 8 + s % 23) begin
        set_due(s, cycle);
        bank0_due.push_back(s);
        keyqueue_next_completion = cycle + 2;
        return;
      end
    end
  endfunction

  task automatic bank0_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      workload_feed();
      if (tag_live.size() >= TASK_SLOTS - BANK0_FREE || bank0_due.size() > 0)
        bank0_complete();
    end
  endtask

  // Scans back to back while every allocation goes to bank 0
  task automatic test_keyqueue_bank0();
    int     latency;
    int     waited;
    int     scans;
    longint window_start;
    real    command_interval;
    latency = 100;
    void'($value$plusargs("keyqueue_latency=%d", latency));
    quiet_bus();
    rlat_min = latency;
    rlat_max = latency;
    sense_pct = 0;
    ftl_hold = 1;
    draw_workload_queues(64, 256, 8, 600, 1);

    // Fill up to 48 free slots
    waited = 0;
    while (tag_live.size() < TASK_SLOTS - BANK0_FREE && waited < 20 * TASK_SLOTS) begin
      @(posedge clk);
      workload_feed();
      waited++;
    end
    if (tag_live.size() < TASK_SLOTS - BANK0_FREE)
      fail($sformatf("keyqueue bank 0: %0d tasks allocated, expected %0d", tag_live.size(), TASK_SLOTS - BANK0_FREE));
    $display("note: keyqueue bank 0: %0d of %0d slots in %0d banks busy after %0d cycles, read latency %0d",
             tag_live.size(), TASK_SLOTS, BANKS_DEFAULT, waited, latency);
    bank0_cycles(BANK0_WARM_UP);

    // Measured window
    command_times.delete();
    response_times.delete();
    window_start = cycle;
    scans = scan_count;
    measuring = 1;
    bank0_cycles(BANK0_WINDOW);
    measuring = 0;
    scans = scan_count - scans;
    command_interval = real'(BANK0_WINDOW) / real'(command_times.size() > 0 ? command_times.size() : 1);
    $display("FIGURE keyqueue_bank0_banks%0d_latency%0d_command_interval_cycles %0.2f",
             BANKS_DEFAULT, latency, command_interval);
    $display("note: keyqueue bank 0: %0d cycles, %0d scans, %0d commands, %0d free slots outside bank 0",
             BANK0_WINDOW, scans, command_times.size(), free_outside_bank0());
    if (command_interval > keyqueue_limit)
      fail($sformatf("keyqueue bank 0: %0.2f cycles a command with %0d banks at read latency %0d and the free slots in bank 0, limit %0.2f",
                     command_interval, BANKS_DEFAULT, latency, keyqueue_limit));

    // Release the held tasks, which the scans never mark
    ftl_hold = 0;
    ftl_release_all(2 * TASK_SLOTS);
  endtask

  function automatic int free_outside_bank0();
    int free;
    free = 0;
    for (int tag = 256; tag < TASK_SLOTS; tag++)
      if (!tag_live.exists(tag))
        free++;
    return free;
  endfunction

  // BANKS = 6 against the key write queue argument: nearly full banks, TMF
  // scans back to back that match nothing, and the FTL freeing slots that
  // the scan has passed, then in random order
  task automatic test_keyqueue();
    string text;
    int    waited;
    real   passed_interval;
    real   random_interval;
    if ($value$plusargs("keyqueue_limit=%s", text))
      keyqueue_limit = text.atoreal();
    void'($value$plusargs("keyqueue_free=%d", keyqueue_free));
    void'($value$plusargs("keyqueue_period=%d", keyqueue_period));
    if ($test$plusargs("keyqueue_bank0")) begin
      test_keyqueue_bank0();
      return;
    end
    // Bus of the workload run. Under quiet_bus() the fetch settles at
    // exactly 8 cycles a command, and the fence between scans alone then
    // pushes the interval above 8 whatever the key write queues do.
    desc_ready_pct = 100;
    arready_pct = 90;
    awready_pct = 90;
    wready_pct = 90;
    rlat_min = 4;
    rlat_max = 16;
    blat_min = 2;
    blat_max = 10;
    consume_pct = 50;
    for (int q = 0; q < KEYQUEUE_COMMAND_QUEUES + KEYQUEUE_TMF_QUEUES; q++)
      setup_pair(q, 128, 64, 0, 128, 64, 0, 16, 0, 1);
    cfg_sync();

    // Fill
    ftl_hold = 1;
    for (int i = 0; i < TASK_SLOTS - keyqueue_free; i++)
      void'(submit_command(i % KEYQUEUE_COMMAND_QUEUES, urange(0, KEYQUEUE_LUN - 1)));
    for (int q = 0; q < KEYQUEUE_COMMAND_QUEUES; q++)
      ring_iq(q);
    waited = 0;
    while (tag_live.size() < TASK_SLOTS - keyqueue_free && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    if (tag_live.size() < TASK_SLOTS - keyqueue_free)
      fail($sformatf("keyqueue: %0d tasks allocated, expected %0d", tag_live.size(), TASK_SLOTS - keyqueue_free));
    $display("note: keyqueue: %0d of %0d slots busy after %0d cycles, one command offered every %0d cycles",
             tag_live.size(), TASK_SLOTS, waited, keyqueue_period);

    keyqueue_phase("passed", 1, passed_interval);
    keyqueue_phase("random", 0, random_interval);
    if (passed_interval > keyqueue_limit)
      fail($sformatf("keyqueue: %0.2f cycles a command with passed slots freed, limit %0.2f",
                     passed_interval, keyqueue_limit));
    if (random_interval > keyqueue_limit)
      fail($sformatf("keyqueue: %0.2f cycles a command with slots freed at random, limit %0.2f",
                     random_interval, keyqueue_limit));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int unsigned seed;
    realtime     watchdog_ns;
    rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    for (int e = 0; e < 32; e++)
      entry_owner[e] = -1;
    $display("test %s, seed %0d", test_name, seed);

    // Random start state: inputs move before the first reset
    if (test_name == "reset") begin
      junk_inputs = 1;
      #(30.0);
      junk_inputs = 0;
    end
    #(1.3);
    reset_both();
    wait_cycles(30);

    // Tests named together run one after another: +test=cases,defects
    begin
      string tests [$];
      int    from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (tests[i]) begin
        if (i > 0)
          drain({"end of test ", tests[i - 1]});
        run_test(tests[i]);
      end
    end
    finish_test();
  end

  task automatic run_test(string name);
    case (name)
      "workload":  test_workload();
      "latency":   test_latency();
      "tmf":       test_tmf();
      "rings":     test_rings();
      "oqfull":    test_oqfull();
      "config":    test_config();
      "ecc":       test_ecc();
      "reset":     test_reset();
      "fullbanks": test_fullbanks();
      "errors":    test_errors();
      "random":    test_random();
      "cases":     test_cases();
      "keyqueue":  test_keyqueue();
      "defects":   test_defects();
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  initial begin
    #(400_000.0);
    fail($sformatf("watchdog: test %s still running", test_name));
    report_pending();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
