diff -ru a/tests/unit/counters_tb.sv b/tests/unit/counters_tb.sv
--- a/tests/unit/counters_tb.sv
+++ b/tests/unit/counters_tb.sv
@@ -77,6 +77,7 @@
     .done_slot          (done_slot),
     .done_status        (done_status),
     .done_length        (32'd64),
+    .done_streamed      (1'b0),
     .ack_valid          (ack_valid),
     .ack_ready          (ack_ready),
     .ack_id             (ack_id),
diff -ru a/tests/unit/orderer_tb.sv b/tests/unit/orderer_tb.sv
--- a/tests/unit/orderer_tb.sv
+++ b/tests/unit/orderer_tb.sv
@@ -30,6 +30,7 @@
   logic [5:0]   done_slot = '0;
   logic [7:0]   done_status = '0;
   logic [31:0]  done_length = '0;
+  logic         done_streamed = 1'b0;
   logic         ack_valid = 1'b0;
   logic         ack_ready;
   logic [15:0]  ack_id = '0;
@@ -55,6 +56,7 @@
     .done_slot          (done_slot),
     .done_status        (done_status),
     .done_length        (done_length),
+    .done_streamed      (done_streamed),
     .ack_valid          (ack_valid),
     .ack_ready          (ack_ready),
     .ack_id             (ack_id),
@@ -205,7 +207,7 @@
           $error("testbench sent done for slot %0d that is not waiting", done_slot);
         end
         model_done[done_slot] = 1'b1;
-        model_completion[done_slot] = {done_length, 8'h00, done_status, model_id[done_slot]};
+        model_completion[done_slot] = {done_length, 7'h00, done_streamed, done_status, model_id[done_slot]};
         case (done_status)
           8'd1: model_count[0]++;
           8'd2: model_count[1]++;
@@ -315,8 +317,10 @@
       end
 
       // output stage: header read, then done, one request at a time in slot order
+      // done_streamed changes in every cycle, because the orderer may take it only with done_valid
       hrec_ren = 1'b0;
       done_valid = 1'b0;
+      done_streamed = 1'($urandom);
       case (output_state)
         0: begin
           output_slot = request_index % SLOTS;
diff -ru a/tests/unit/output_tb.sv b/tests/unit/output_tb.sv
--- a/tests/unit/output_tb.sv
+++ b/tests/unit/output_tb.sv
@@ -60,6 +60,7 @@
   logic [5:0]   done_slot;
   logic [7:0]   done_status;
   logic [31:0]  done_length;
+  logic         done_streamed;
 
   // requests
   kind_t        kind [REQUESTS];
@@ -107,7 +108,7 @@
   bit  boundary_taken = 1'b0;
   bit  result_taken = 1'b0;
   bit  stalled = 1'b0;
-  logic [89:0] stalled_beat;
+  logic [90:0] stalled_beat;
   int  latency_worst = 0;
   int  latency_checked = 0;
   int  steady_first = 110;
@@ -123,6 +124,7 @@
   logic [5:0]  done_slot_due;
   logic [7:0]  done_status_due;
   logic [31:0] done_length_due;
+  logic        done_streamed_due;
 
   tunny_output dut (
     .clk         (clk),
@@ -157,7 +159,8 @@
     .done_valid  (done_valid),
     .done_slot   (done_slot),
     .done_status (done_status),
-    .done_length (done_length)
+    .done_length (done_length),
+    .done_streamed (done_streamed)
   );
 
   always #5 clk = !clk;
@@ -222,6 +225,10 @@
     return reject[n] == 2'd0 && status[n] == ERR;
   endfunction
 
+  function automatic bit streamed(input int n);
+    return decrypt[n] && !held[n] && reject[n] == 2'd0;
+  endfunction
+
   function automatic int beat_count(input int n);
     if (reject[n] != 2'd0) begin
       return 1;
@@ -359,9 +366,10 @@
     if (k inside {HELD_PASS, HELD_FAIL, HELD_CUT, BARE_PASS, BARE_FAIL}) begin
       held[n] = 1'b1;
     end
+    // a rejected decrypt comes with either held bit, so that done_streamed must follow from the rejection
     if (k inside {REJECT_HEADER, REJECT_SESSION}) begin
       decrypt[n] = 1'($urandom);
-      held[n] = decrypt[n];
+      held[n] = decrypt[n] && 1'($urandom);
     end
     lead[n] = (m == STEADY) ? 0 : 10 + $urandom % 6;
     result_delay[n] = (m == LATENCY) ? 40 : ((m == STEADY) ? 0 : $urandom % 12);
@@ -520,12 +528,12 @@
     logic [75:0] beat;
     logic [75:0] expected;
     beat = {out_tdata, out_tkeep, out_tlast, out_tuser};
-    if (stalled && (!out_tvalid || {beat, done_status, done_slot} !== stalled_beat)) begin
+    if (stalled && (!out_tvalid || {beat, done_status, done_slot, done_streamed} !== stalled_beat)) begin
       $display("cycle %0d: beat withdrawn or changed before it was taken", cycle);
       errors++;
     end
     stalled = out_tvalid && !out_tready;
-    stalled_beat = {beat, done_status, done_slot};
+    stalled_beat = {beat, done_status, done_slot, done_streamed};
     // the done report follows the last beat by one cycle
     if (done_valid !== done_due) begin
       $display("cycle %0d: done pulse does not follow the last beat", cycle);
@@ -536,6 +544,11 @@
                cycle, done_slot, done_status, done_length, done_slot_due, done_status_due, done_length_due);
       errors++;
     end
+    if (done_due && done_streamed !== done_streamed_due) begin
+      $display("cycle %0d: request %0d (kind %0d) done_streamed %b, expected %b", cycle, watch - 1, kind[watch - 1],
+               done_streamed, done_streamed_due);
+      errors++;
+    end
     done_due = 1'b0;
     // a gap counts only while the producer is well ahead of the port
     if (!out_tvalid && watch < REQUESTS && mode[watch] == STEADY && (watch > steady_first || watch_beat > 0) && produce >= watch + 3) begin
@@ -585,6 +598,7 @@
       done_slot_due = 6'(watch);
       done_status_due = status[watch];
       done_length_due = 32'(watch_bytes);
+      done_streamed_due = streamed(watch);
       watch++;
       watch_beat = 0;
       watch_bytes = 0;
