--- a/rtl/bank_xbar.sv
+++ b/rtl/bank_xbar.sv
@@ -212,10 +212,12 @@
     end
   end
 
+  // A completion with the data-committed flag keeps its own status, so its
+  // abort-pending bit is not passed on to the poster
   always_ff @(posedge clk) begin
     cpl_body_data          <= body_data ^ body_flip;
     cpl_body_uncorrectable <= body_double;
-    cpl_body_abort         <= lookup2_abort;
+    cpl_body_abort         <= lookup2_abort & ~lookup2_committed;
     cpl_body_busy          <= lookup2_busy;
   end
 
--- a/rtl/resp_poster.sv
+++ b/rtl/resp_poster.sv
@@ -211,8 +211,8 @@
   // Body join, edge 3 to 4
   // --------------------------------------------------------------------------
 
-  // Revision A reports every abort-pending task as aborted. Revision B will
-  // add the committed flag here.
+  // An abort-pending task is reported aborted unless its completion carried
+  // the data-committed flag, which the gather stage has already taken out.
   logic               report_aborted;
   logic               respond;
   logic               task_ends;
@@ -828,11 +828,8 @@
   logic               seg_enable;
 
   // Set for a TMF response, or where a normal response leaves two elements
-  // free. Revision A does not read it: revision B's outbound reserve joins
-  // it to the space check with one spare gate, so it is kept.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // free
   (* keep *) logic    reserve_room;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
     if (engine == PREPARE) begin
@@ -848,8 +845,8 @@
   // Write requests, edge 5 to 6 for the first
   // --------------------------------------------------------------------------
 
-  // Revision A: a response is written when free >= n. Revision B adds
-  // reserve_room here.
+  // A normal response leaves at least two elements free for TMF responses,
+  // and a TMF response needs only free >= n.
   logic        space_ok;
   logic        first_segment;
   logic [59:0] base;
@@ -869,7 +866,7 @@
   logic        job_space;
   logic        park_valid;
 
-  assign space_ok      = seg_enable & ~space_short;
+  assign space_ok      = seg_enable & ~space_short & reserve_room;
   assign base          = queue_context[CTX_BASE + 4 +: 60];
   assign first_address = queue_context[CTX_NEXT_ADDRESS +: 60];
   assign address       = first_segment ? first_address : seg_address;
