--- a/tb/pqi_tb_pkg.sv
+++ b/tb/pqi_tb_pkg.sv
@@ -19,6 +19,12 @@
   localparam int     NQ            = 64;
   localparam longint NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;
 
+  // Revision under test
+  localparam bit REVISION_B = 1'b1;
+
+  // Elements that a normal response leaves free on its OQ
+  localparam int OQ_RESERVE = REVISION_B ? 2 : 0;
+
   localparam int KIND_COMMAND = 0;
   localparam int KIND_TMF     = 1;
   localparam int KIND_UNKNOWN = 2;
@@ -147,6 +153,7 @@
 
   bit [7:0]  mem    [bit [63:0]];
   bit [7:0]  wcount [bit [63:0]];      // writes since the element was read
+  int        write_room [bit [63:0]];  // elements left free after the byte's response
   int        page_kind  [bit [63:0]];
   int        page_queue [bit [63:0]];
   int        wb_owner   [bit [63:0]];  // code: queue for IQ, 100 + queue for OQ
@@ -1247,10 +1254,11 @@
     endfunction
 
     static function void on_command_response(int q, bit [511:0] b);
-      int     request;
-      int     s;
-      longint k;
-      bit     aborted;
+      int       request;
+      int       s;
+      longint   k;
+      bit       aborted;
+      bit [7:0] status;
       request = int'(b[47:32]);
       k = live_key(q, request);
       if (!req_live.exists(k)) begin
@@ -1273,16 +1281,15 @@
         fail($sformatf("IU %0d: response header %h", s, b[63:0]));
       aborted = b[57];
       ius[s].resp_aborted = aborted;
-      if (aborted) begin
-        if (b[71:64] != STATUS_TASK_ABORTED)
-          fail($sformatf("IU %0d: aborted response with status %02h", s, b[71:64]));
-      end else begin
-        if (b[71:64] != ius[s].cpl_status || b[127:96] != ius[s].cpl_residual || b[56] != ius[s].cpl_sense ||
-            b[383:128] != (ius[s].cpl_sense ? ius[s].sense : 256'h0))
-          fail($sformatf("IU %0d (IQ %0d request %0d): response status %02h residual %h flags %02h, expected %02h %h %0d",
-                         s, q, request, b[71:64], b[127:96], b[63:56], ius[s].cpl_status, ius[s].cpl_residual,
-                         ius[s].cpl_sense));
-      end
+      if (aborted && REVISION_B && ius[s].cpl_committed)
+        fail($sformatf("IU %0d (IQ %0d request %0d): aborted although its completion carried the data-committed flag",
+                       s, q, request));
+      status = aborted ? STATUS_TASK_ABORTED : ius[s].cpl_status;
+      if (b[71:64] != status || b[127:96] != ius[s].cpl_residual || b[56] != ius[s].cpl_sense ||
+          b[383:128] != (ius[s].cpl_sense ? ius[s].sense : 256'h0))
+        fail($sformatf("IU %0d (IQ %0d request %0d): response status %02h residual %h flags %02h, expected %02h %h %0d",
+                       s, q, request, b[71:64], b[127:96], b[63:56], status, ius[s].cpl_residual,
+                       ius[s].cpl_sense));
       ius[s].state      = ST_RESPONDED;
       ius[s].resp_cycle = cycle;
       req_live.delete(k);
@@ -1343,8 +1350,10 @@
         int         first;
         bit [511:0] b;
         bit         bad;
+        int         room;
         first = (oq_pi[q] + r * n) % oq[q].size;
         bad = 0;
+        room = oq[q].size;
         for (int j = 0; j < n * e; j++) begin
           bit [63:0] a;
           int        c;
@@ -1361,9 +1370,15 @@
             fail($sformatf("OQ %0d element %0d: byte %0d beyond the response written", q, first, j));
             bad = 1;
           end
+          if (write_room.exists(a) && write_room[a] < room)
+            room = write_room[a];
           wcount.delete(a);
+          write_room.delete(a);
         end
         oq_count[q]++;
+        if (b[7:0] == IU_RESPONSE && room < OQ_RESERVE)
+          fail($sformatf("OQ %0d element %0d: response written with %0d elements free after it, reserve %0d",
+                         q, first, room, OQ_RESERVE));
         if (b[7:0] == IU_RESPONSE)
           on_command_response(q, b);
         else if (b[7:0] == IU_TMF_RESPONSE)
@@ -1374,7 +1389,7 @@
       oq_pi[q] = value;
       oq_unread[q] += distance;
       oq_last_publish[q] = cycle;
-      if (oq_free_host(q) == 0)
+      if (oq_free_host(q) < n + OQ_RESERVE)
         oq_full_seen[q] = 1;
       owed_check(q);
     endfunction
@@ -1421,6 +1436,8 @@
       int        offset;
       int        index;
       int        window;
+      int        n;
+      int        room;
       page = a >> 12;
       if (!page_kind.exists(page) || page_kind[page] != PAGE_OQ) begin
         why = page_kind.exists(page) && page_kind[page] == PAGE_IQ ? "write into an IQ ring" : "write outside every OQ";
@@ -1443,6 +1460,12 @@
                         q, index, oq_pi[q], oq_ci_sent[q]);
         return 0;
       end
+
+      // Free elements beyond this byte's response, checked at the PI write-back
+      n = responses_elements(q);
+      room = oq_free_host(q) - (window / n + 1) * n;
+      if (!write_room.exists(a) || room < write_room[a])
+        write_room[a] = room;
       return 1;
     endfunction
 
@@ -1467,6 +1490,7 @@
       free_tag_queue.delete();
       free_tag_sense.delete();
       wcount.delete();
+      write_room.delete();
       for (int q = 0; q < NQ; q++) begin
         iq[q].enabled = 0;
         oq[q].enabled = 0;
@@ -1563,7 +1587,8 @@
       foreach (tmf_list[i]) begin
         int t;
         int without;
-        int with_data;
+        int with_low;
+        int with_high;
         int low;
         int high;
         bit lost;
@@ -1578,35 +1603,46 @@
         if (lost)
           continue;
         without = 0;
-        with_data = 0;
+        with_low = 0;
+        with_high = 0;
         low = 0;
         high = 0;
         foreach (attr[s]) begin
+          bit marked;
+          bit maybe;
           if (attr[s] != t)
             continue;
-          if (ius[s].resp_aborted) begin
-            if (ius[s].cpl_committed)
-              with_data++;
-            else
+          // In revision B a committed task keeps its own status, so only
+          // one still outstanding at the scan end is known to be marked
+          marked = ius[s].resp_aborted ||
+                   (REVISION_B && ius[s].cpl_committed && ius[s].cpl_cycle >= ius[t].end_seen);
+          maybe  = REVISION_B && ius[s].cpl_committed && !marked;
+          if (marked || maybe) begin
+            if (ius[s].cpl_committed) begin
+              with_high++;
+              if (marked)
+                with_low++;
+            end else begin
               without++;
-            if (ius[s].cpl_cycle >= ius[t].end_seen)
+            end
+            if (marked && ius[s].cpl_cycle >= ius[t].end_seen)
               low++;
             // the scan cannot end before 256 cycles after the TMF was rung
             if (ius[s].cpl_cycle >= ius[t].db_cycle + 256)
               high++;
-            if (ius[t].resp_cycle < ius[s].cpl_cycle)
+            if (marked && ius[t].resp_cycle < ius[s].cpl_cycle)
               fail($sformatf("TMF %0d: response before the completion of marked task IU %0d", t, s));
-            if (ius[t].resp_cycle < ius[s].resp_cycle)
+            if (marked && ius[t].resp_cycle < ius[s].resp_cycle)
               case3_seen++;
           end else if (ius[s].cpl_cycle >= ius[t].end_seen) begin
             fail($sformatf("IU %0d (IQ %0d request %0d LUN %0d): outstanding through the scan of TMF %0d (IQ %0d function %02h LUN %0d) but not aborted",
                            s, ius[s].queue, ius[s].request, ius[s].lun, t, ius[t].queue, ius[t].func, ius[t].lun));
           end
         end
-        if (ius[t].resp_without != without || ius[t].resp_with != with_data)
-          fail($sformatf("TMF %0d (IQ %0d function %02h LUN %0d): counts %0d and %0d, expected %0d and %0d",
+        if (ius[t].resp_without != without || ius[t].resp_with < with_low || ius[t].resp_with > with_high)
+          fail($sformatf("TMF %0d (IQ %0d function %02h LUN %0d): counts %0d and %0d, expected %0d and %0d to %0d",
                          t, ius[t].queue, ius[t].func, ius[t].lun, ius[t].resp_without, ius[t].resp_with,
-                         without, with_data));
+                         without, with_low, with_high));
         if (ius[t].end_count < low || ius[t].end_count > high)
           fail($sformatf("TMF %0d: abort-end count %0d, expected %0d to %0d", t, ius[t].end_count, low, high));
       end
--- a/tb/test_program.sv
+++ b/tb/test_program.sv
@@ -237,16 +237,63 @@
     wait_state(t, ST_RESPONDED, 20000, "TMF response");
   endtask
 
+  // Revision B reports a marked task with the data-committed flag with its
+  // own status
   task automatic expect_aborted(ref int list [$], input bit aborted, input string what);
     foreach (list[i]) begin
       int s;
+      bit expected;
       s = list[i];
-      if (ius[s].state == ST_RESPONDED && ius[s].resp_aborted != aborted)
+      expected = aborted && !(REVISION_B && ius[s].cpl_committed);
+      if (ius[s].state == ST_RESPONDED && ius[s].resp_aborted != expected)
         fail($sformatf("%s: IU %0d (IQ %0d request %0d) aborted %0d, expected %0d",
-                       what, s, ius[s].queue, ius[s].request, ius[s].resp_aborted, aborted));
+                       what, s, ius[s].queue, ius[s].request, ius[s].resp_aborted, expected));
     end
   endtask
 
+  task automatic expect_counts(int t, int without, int with_data, int end_count, string what);
+    if (ius[t].resp_without != without || ius[t].resp_with != with_data || ius[t].end_count != end_count)
+      fail($sformatf("%s: TMF %0d counts %0d and %0d, abort-end count %0d, expected %0d, %0d and %0d",
+                     what, t, ius[t].resp_without, ius[t].resp_with, ius[t].end_count,
+                     without, with_data, end_count));
+  endtask
+
+  // Held task answered with CHECK CONDITION, a residual and sense data
+  function automatic void set_outcome(int s, bit committed);
+    ius[s].cpl_committed = committed;
+    ius[s].cpl_status    = 8'h02;
+    ius[s].cpl_residual  = rand32() | 32'h1;
+    ius[s].cpl_sense     = 1;
+    ius[s].sense         = {rand64(), rand64(), rand64(), rand64()};
+  endfunction
+
+  // Held tasks complete in turn, each about 40 cycles after the scan of TMF
+  // t has marked its slot. Slot k is marked some k + 3 cycles after the
+  // abort-start is seen.
+  task automatic complete_after_mark(ref int list [$], input int t, input int spacing);
+    foreach (list[i])
+      set_due(list[i], ius[t].start_seen + 40 + longint'(ius[list[i]].tag[7:0]) + longint'(spacing * i));
+  endtask
+
+  task automatic expect_during_scan(ref int list [$], input int t, input string what);
+    foreach (list[i])
+      if (ius[list[i]].cpl_cycle <= ius[t].start_seen || ius[list[i]].cpl_cycle >= ius[t].end_seen)
+        fail($sformatf("%s: IU %0d (slot %0d) completed at cycle %0d, outside the scan of TMF %0d (%0d to %0d)",
+                       what, list[i], ius[list[i]].tag[7:0], ius[list[i]].cpl_cycle, t,
+                       ius[t].start_seen, ius[t].end_seen));
+  endtask
+
+  // The host reads some of the elements of a stalled OQ
+  task automatic consume_elements(int q, int count);
+    if (count <= 0)
+      return;
+    oq_ci[q] = (oq_ci[q] + count) % oq[q].size;
+    oq_unread[q] -= count;
+    ring_oq(q);
+    while (oq_ci_sent[q] != oq_ci[q])
+      @(posedge clk);
+  endtask
+
   task automatic wait_pair_idle(int q, int limit, string where);
     int waited;
     waited = 0;
@@ -447,6 +494,30 @@
       run_tmf(i % 2, 7 + i, FUNCTIONS[i + 1], 0, t);
       wait_cycles(60);
     end
+
+    // Marked tasks completing during a scan, with and without the
+    // data-committed flag
+    if (REVISION_B) begin
+      int marked [$];
+      ftl_hold = 1;
+      drop_pct = 0;
+      scan_cpl_pct = 0;
+      hold_commands(0, 12, 2, marked);
+      wait_all_fetched(marked, 2000);
+      ius[marked[0]].cpl_committed = 1;
+      ius[marked[1]].cpl_committed = 0;
+      t = submit_tmf(1, 12, TMF_CLEAR_TASK_SET, 0);
+      ring_iq(1);
+      wait_state(t, ST_FETCHED, 2000, "latency TMF");
+      complete_after_mark(marked, t, 60);
+      wait_state(t, ST_RESPONDED, 2000, "latency TMF");
+      foreach (marked[i])
+        wait_state(marked[i], ST_RESPONDED, 500, "latency marked task");
+      ftl_hold = 0;
+      expect_during_scan(marked, t, "latency");
+      expect_aborted(marked, 1, "latency, marked during the scan");
+      expect_counts(t, 1, 1, 0, "latency");
+    end
     latency_on = 0;
     if (latency_samples < 16)
       fail($sformatf("latency: %0d response writes measured", latency_samples));
@@ -588,6 +659,63 @@
     wait_idle(5000, "case 3");
     expect_aborted(held, 1, "case 3");
 
+    // Revision B: marked tasks with the data-committed flag keep their own
+    // status and are counted apart, whether the FTL drops them and answers
+    // after the abort-end or completes them during the scan. Tasks of
+    // another LUN complete during the scan and are not counted.
+    if (REVISION_B) begin
+      held.delete();
+      other.delete();
+      ftl_hold = 1;
+      drop_pct = 100;
+      scan_cpl_pct = 0;
+      hold_commands(0, 10, 4, held);
+      hold_commands(1, 11, 4, other);
+      wait_all_fetched(held, 3000);
+      wait_all_fetched(other, 3000);
+      foreach (held[i])
+        set_outcome(held[i], i % 2 == 1);
+      foreach (other[i])
+        set_outcome(other[i], i % 2 == 1);
+      t = submit_tmf(2, 10, TMF_CLEAR_TASK_SET, 0);
+      ring_iq(2);
+      wait_state(t, ST_FETCHED, 3000, "committed flag, dropped tasks");
+      complete_after_mark(other, t, 8);
+      wait_state(t, ST_RESPONDED, 5000, "committed flag, dropped tasks");
+      ftl_hold = 0;
+      wait_idle(5000, "committed flag, dropped tasks");
+      expect_aborted(held, 1, "marked, answered after the abort-end");
+      expect_aborted(other, 0, "other LUN, completed during the scan");
+      expect_during_scan(other, t, "other LUN");
+      expect_counts(t, 2, 2, 4, "dropped tasks");
+
+      held.delete();
+      other.delete();
+      ftl_hold = 1;
+      drop_pct = 0;
+      hold_commands(3, 12, 4, held);
+      hold_commands(4, 13, 4, other);
+      wait_all_fetched(held, 3000);
+      wait_all_fetched(other, 3000);
+      foreach (held[i])
+        set_outcome(held[i], i % 2 == 1);
+      foreach (other[i])
+        set_outcome(other[i], i % 2 == 1);
+      t = submit_tmf(5, 12, TMF_LUN_RESET, 0);
+      ring_iq(5);
+      wait_state(t, ST_FETCHED, 3000, "committed flag during the scan");
+      complete_after_mark(held, t, 8);
+      complete_after_mark(other, t, 8);
+      wait_state(t, ST_RESPONDED, 5000, "committed flag during the scan");
+      ftl_hold = 0;
+      wait_idle(5000, "committed flag during the scan");
+      expect_aborted(held, 1, "marked, completed during the scan");
+      expect_aborted(other, 0, "other LUN, completed during the scan");
+      expect_during_scan(held, t, "marked");
+      expect_during_scan(other, t, "other LUN");
+      expect_counts(t, 2, 2, 0, "tasks completed during the scan");
+    end
+
     // Random traffic with TMFs
     drop_pct = 60;
     scan_cpl_pct = 30;
@@ -615,7 +743,7 @@
         ie = 16 * (((q + round * 3) % 8) + 1);
         oe = 16 * (8 - ((q + round * 5) % 8));
         isize = (64 + ie - 1) / ie + 1 + urange(0, 8);
-        osize = ceil_div(64, oe) + 1 + urange(0, 8);
+        osize = ceil_div(64, oe) + 1 + OQ_RESERVE + urange(0, 8);
         ioff = (4096 - ((isize * ie) / 2 / 16) * 16) % 4096;
         ooff = (4096 - ((osize * oe) / 2 / 16) * 16) % 4096;
         // DR-04: 48-byte elements across 4 KB
@@ -629,7 +757,7 @@
           disable_pair(q + 8);
         setup_pair(q, isize, ie, ioff, osize, oe, ooff, urange(0, 4), urange(0, 1) * 300, 1);
       end
-      setup_pair(8, 2, 64, 0, 2, 64, 0, 1, 0, 1);
+      setup_pair(8, 2, 64, 0, 2 + OQ_RESERVE, 64, 0, 1, 0, 1);
       setup_pair(9, 4096, 16, 4096 - 32, 4096, 16, 16, 8, 200, 1);
       cfg_sync();
       traffic_queues.delete();
@@ -836,7 +964,7 @@
         fail($sformatf("OQ %0d: only %0d responses while OQ 0 and 1 were full", q, oq_count[q] - start_count[q]));
       during += oq_count[q] - start_count[q];
     end
-    // Second-review case 5, revision A: a response takes the last free elements
+    // Second-review case 5: responses fill each stalled OQ up to its reserve
     if (!oq_full_seen[0] || !oq_full_seen[1])
       fail($sformatf("stalled OQs never filled (OQ 0 %0d, OQ 1 %0d)", oq_full_seen[0], oq_full_seen[1]));
     if (iq_ci[0] == iq_pi[0] && iq_ci[1] == iq_pi[1])
@@ -908,12 +1036,13 @@
       // Fill after a second rewrite
       // The last OQ doorbell left CI at 2, and the rewrite must take both
       // indices to 0. The host stays stalled, so no consumer doorbell can
-      // retry a response found short of space, and all three responses
-      // must be written on the space that the restart gave.
+      // retry a response found short of space, and all responses that the
+      // outbound reserve leaves room for must be written on the space that
+      // the restart gave.
       restore_pair(q);
       cfg_sync();
       oq_stall[q] = 1;
-      for (int i = 0; i < 3; i++)
+      for (int i = 0; i < 3 - OQ_RESERVE; i++)
         fill.push_back(submit_command(q, urange(0, 31)));
       ring_iq(q);
       foreach (fill[i])
@@ -921,6 +1050,103 @@
       oq_stall[q] = 0;
       wait_idle(3000, $sformatf("pair %0d filled", q));
     end
+
+    // Revision B's reserve for n = 1, 2 and 4, then traffic with TMFs on
+    // OQs of n + 3 elements, the fewest that revision B allows
+    if (REVISION_B) begin
+      for (int k = 0; k < 3 && errors == 0; k++)
+        check_reserve(k, 64 >> k);
+      sweep_reserve_doorbell(3);
+      for (int k = 0; k < 3; k++) begin
+        disable_pair(k);
+        setup_pair(k, 16, 64, 0, ceil_div(64, 64 >> k) + 3, 64 >> k, 0);
+      end
+      cfg_sync();
+      traffic_queues = '{0, 1, 2};
+      consume_pct = 5;
+      tmf_pct = 10;
+      traffic_period = 10;
+      traffic_on = 1;
+      wait_cycles(3000);
+      traffic_on = 0;
+    end
+  endtask
+
+  // With the host reading one element at a time, a normal response waits
+  // until n + 2 elements are free and a TMF response needs only n
+  task automatic check_reserve(int q, int oe);
+    int n;
+    int first [$];
+    int waiting;
+    int t;
+    n = ceil_div(64, oe);
+    disable_pair(q);
+    setup_pair(q, 16, 64, 0, 2 * n + 3, oe, 0, 1, 0, 1);
+    cfg_sync();
+    oq_stall[q] = 1;
+
+    // From 2n + 2 free elements, the second response at exactly n + 2
+    for (int i = 0; i < 2; i++)
+      first.push_back(submit_command(q, 1));
+    ring_iq(q);
+    foreach (first[i])
+      wait_state(first[i], ST_RESPONDED, 2000, $sformatf("reserve, n = %0d", n));
+    if (oq_free_host(q) != 2)
+      fail($sformatf("reserve, n = %0d: %0d elements free after two responses, expected 2", n, oq_free_host(q)));
+
+    // With n = 1 the next response waits while a TMF response takes one of
+    // the two elements of the reserve
+    waiting = submit_command(q, 1);
+    ring_iq(q);
+    if (n == 1) begin
+      wait_state(waiting, ST_COMPLETED, 1000, "reserve, n = 1");
+      t = submit_tmf(q, 31, TMF_ABORT_TASK_SET, 0);
+      ring_iq(q);
+      wait_state(t, ST_RESPONDED, 1500, "reserve, TMF response at n + 1 free");
+    end
+    while (oq_free_host(q) < n + 2) begin
+      wait_cycles(200);
+      if (ius[waiting].state == ST_RESPONDED)
+        fail($sformatf("reserve, n = %0d: response written with %0d elements free", n, oq_free_host(q)));
+      consume_elements(q, 1);
+    end
+    wait_state(waiting, ST_RESPONDED, 300, $sformatf("reserve, n = %0d, response at n + 2 free", n));
+
+    // TMF responses at n + 1 free, then at n
+    for (int free = n + 1; free >= n; free--) begin
+      consume_elements(q, free - oq_free_host(q));
+      t = submit_tmf(q, 31, TMF_ABORT_TASK_SET, 0);
+      ring_iq(q);
+      wait_state(t, ST_RESPONDED, 1500, $sformatf("reserve, n = %0d, TMF response at %0d free", n, free));
+    end
+    oq_stall[q] = 0;
+    wait_pair_idle(q, 2000, $sformatf("reserve, n = %0d", n));
+  endtask
+
+  // The doorbell that frees the reserve is swept across the cycles in which
+  // a waiting response is checked and parked
+  task automatic sweep_reserve_doorbell(int q);
+    int s;
+    disable_pair(q);
+    setup_pair(q, 16, 64, 0, 4, 64, 0, 1, 0, 1);
+    cfg_sync();
+    oq_stall[q] = 1;
+    s = submit_command(q, 1);
+    ring_iq(q);
+    wait_state(s, ST_RESPONDED, 1000, "doorbell sweep");
+    ftl_hold = 1;
+    for (int delay = 0; delay < 32 && errors == 0; delay++) begin
+      s = submit_command(q, 1);
+      ring_iq(q);
+      wait_state(s, ST_FETCHED, 1000, "doorbell sweep");
+      set_due(s, cycle + 20);
+      wait_cycles(delay);
+      consume_elements(q, oq_unread[q]);
+      wait_state(s, ST_RESPONDED, 300, $sformatf("doorbell sweep, step %0d", delay));
+    end
+    ftl_hold = 0;
+    oq_stall[q] = 0;
+    wait_pair_idle(q, 2000, "doorbell sweep");
   endtask
 
   // Queue set-up by packets, every register kind, RC clearing, interrupts
@@ -1577,8 +1803,9 @@
     int        start_pi;
     quiet_bus();
 
-    // CX1: a 3-element OQ with n = 1 takes the response in revision A
-    setup_pair(1, 4, 64, 0, 3, 64, 0);
+    // CX1: the smallest OQ for n = 1 takes the response, 3 elements in
+    // revision A and 4 in revision B
+    setup_pair(1, 4, 64, 0, REVISION_B ? 4 : 3, 64, 0);
     cfg_sync();
     a = submit_command(1, 0);
     ring_iq(1);
@@ -1587,17 +1814,20 @@
       fail($sformatf("CX1: response not at OQ 1 element 0 (PI %0d)", oq_pi[1]));
     wait_idle(3000, "CX1");
 
-    // CX2: owed count in the admission; the second TMF waits for space
-    setup_pair(0, 3, 64, 0, 2, 64, 0);
+    // CX2: owed count in the admission; the last TMF waits for space. In
+    // revision B the OQ has two more elements, which TMF responses may take.
+    setup_pair(0, 3 + OQ_RESERVE, 64, 0, 2 + OQ_RESERVE, 64, 0);
     cfg_sync();
     oq_stall[0] = 1;
-    t1 = submit_tmf(0, 1, TMF_ABORT_TASK_SET, 0);
+    for (int i = 0; i < 1 + OQ_RESERVE; i++)
+      x.push_back(submit_tmf(0, 1, TMF_ABORT_TASK_SET, 0));
     t2 = submit_tmf(0, 1, TMF_ABORT_TASK_SET, 0);
     ring_iq(0);
-    wait_state(t1, ST_RESPONDED, 3000, "CX2 first TMF");
+    foreach (x[i])
+      wait_state(x[i], ST_RESPONDED, 3000, "CX2 first TMF");
     wait_cycles(600);
-    if (ius[t2].state != ST_QUEUED || iq_ci[0] != 1)
-      fail($sformatf("CX2: second TMF fetched with OQ 0 full (state %0d, CI %0d)", ius[t2].state, iq_ci[0]));
+    if (ius[t2].state != ST_QUEUED || iq_ci[0] != 1 + OQ_RESERVE)
+      fail($sformatf("CX2: last TMF fetched with OQ 0 full (state %0d, CI %0d)", ius[t2].state, iq_ci[0]));
     oq_stall[0] = 0;
     wait_state(t2, ST_RESPONDED, 3000, "CX2 second TMF");
     wait_idle(3000, "CX2");
@@ -1620,6 +1850,13 @@
     wait_all_fetched(x, 3000);
     ftl_release_all(1);
     wait_state(c, ST_RESPONDED, 200, "CX3 command on the other queue");
+    if (REVISION_B) begin
+      // OQ 2 has n + 1 free, so both responses wait until the host reads
+      wait_cycles(300);
+      if (ius[a].state == ST_RESPONDED || ius[b].state == ST_RESPONDED)
+        fail("CX3: response written into the reserve of OQ 2");
+      oq_stall[2] = 0;
+    end
     wait_state(b, ST_RESPONDED, 200, "CX3 last free elements");
     ftl_hold = 0;
     oq_stall[2] = 0;
@@ -1651,7 +1888,8 @@
     x = '{d};
     expect_aborted(x, 0, "CX4 command behind T3");
 
-    // CX5: a marked task completed before the FTL takes the abort-start
+    // CX5: a marked task completed before the FTL takes the abort-start,
+    // TASK ABORTED in revision A and with its own status in revision B
     list.delete();
     ftl_hold = 1;
     drop_pct = 0;
@@ -1686,6 +1924,23 @@
     ftl_release_all(50);
     wait_idle(3000, "CX8");
     expect_aborted(list, 1, "CX8 dropped task");
+
+    // CX1, revision B: on a 3-element OQ with n = 1 the response stays
+    // staged while other queues run. Only a fabric reset clears it.
+    if (REVISION_B) begin
+      setup_pair(6, 4, 64, 0, 3, 64, 0);
+      setup_pair(7, 4, 64, 0, 4, 64, 0);
+      cfg_sync();
+      a = submit_command(6, 0);
+      ring_iq(6);
+      wait_cycles(1000);
+      if (ius[a].state != ST_COMPLETED)
+        fail($sformatf("CX1: response on a 3-element OQ in state %0d after 1000 cycles", ius[a].state));
+      b = submit_command(7, 0);
+      ring_iq(7);
+      wait_state(b, ST_RESPONDED, 1000, "CX1 other queue");
+      reset_fabric();
+    end
   endtask
 
   // Everything random
@@ -1714,7 +1969,7 @@
       ie = 16 * urange(1, 8);
       oe = 16 * urange(1, 8);
       setup_pair(qq, urange((64 + ie - 1) / ie + 1, 40), ie, 16 * urange(0, 255),
-                 urange(ceil_div(64, oe) + 1, 40), oe, 16 * urange(0, 255),
+                 urange(ceil_div(64, oe) + 1 + OQ_RESERVE, 40), oe, 16 * urange(0, 255),
                  urange(0, 6), urange(0, 1) * urange(1, 500), urange(0, 1));
       traffic_queues.push_back(qq);
     end
