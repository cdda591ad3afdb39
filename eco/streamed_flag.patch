diff -ru a/rtl/tunny_aead.sv b/rtl/tunny_aead.sv
--- a/rtl/tunny_aead.sv
+++ b/rtl/tunny_aead.sv
@@ -198,6 +198,7 @@
   logic [5:0]   done_slot;
   logic [7:0]   done_status;
   logic [31:0]  done_length;
+  logic         done_streamed;
 
   // error counters to the APB clock
   logic [15:0]  err_count_gray;
@@ -457,7 +458,8 @@
     .done_valid  (done_valid),
     .done_slot   (done_slot),
     .done_status (done_status),
-    .done_length (done_length)
+    .done_length (done_length),
+    .done_streamed (done_streamed)
   );
 
   tunny_orderer u_orderer (
@@ -477,6 +479,7 @@
     .done_slot          (done_slot),
     .done_status        (done_status),
     .done_length        (done_length),
+    .done_streamed      (done_streamed),
     .ack_valid          (ack_valid),
     .ack_ready          (ack_ready),
     .ack_id             (ack_id),
diff -ru a/rtl/tunny_orderer.sv b/rtl/tunny_orderer.sv
--- a/rtl/tunny_orderer.sv
+++ b/rtl/tunny_orderer.sv
@@ -15,6 +15,7 @@
   input  logic [5:0]   done_slot,
   input  logic [7:0]   done_status,
   input  logic [31:0]  done_length,
+  input  logic         done_streamed,
   input  logic         ack_valid,
   output logic         ack_ready,
   input  logic [15:0]  ack_id,
@@ -148,7 +149,7 @@
 
   // done_slot has no reset, so the shift is taken only with done_valid to keep an unknown slot out of the flags
   assign done_select = done_valid ? {{(SLOTS-1){1'b0}}, 1'b1} << done_slot : '0;
-  assign completion = {done_length, 8'h00, done_status, slot_id[done_slot]};
+  assign completion = {done_length, 7'h00, done_streamed, done_status, slot_id[done_slot]};
 
   // release in slot order
   logic        release_read;
diff -ru a/rtl/tunny_output.sv b/rtl/tunny_output.sv
--- a/rtl/tunny_output.sv
+++ b/rtl/tunny_output.sv
@@ -31,7 +31,8 @@
   output logic         done_valid,
   output logic [5:0]   done_slot,
   output logic [7:0]   done_status,
-  output logic [31:0]  done_length
+  output logic [31:0]  done_length,
+  output logic         done_streamed
 );
 
   localparam logic [7:0] STATUS_OK = 8'd0;
@@ -39,7 +40,7 @@
   localparam logic [1:0] SECTION_PAYLOAD = 2'b00;
   localparam logic [1:0] SECTION_AAD = 2'b01;
   localparam logic [1:0] SECTION_TAG = 2'b10;
-  localparam int BEAT_WIDTH = 115;
+  localparam int BEAT_WIDTH = 116;
 
   typedef enum logic [1:0] {
     PHASE_WORDS,
@@ -140,6 +141,7 @@
   logic [7:0]  beat_status;
   logic [24:0] beat_length;
   logic [5:0]  beat_slot;
+  logic        beat_streamed;
   logic [63:0] beat_data_next;
   logic [7:0]  beat_keep_next;
   logic [1:0]  beat_section;
@@ -148,6 +150,7 @@
   logic [24:0] port_bytes;
   logic [7:0]  port_status;
   logic [5:0]  port_slot;
+  logic        port_streamed;
   logic        port_done;
 
   // the head and the next three slots are read in turn, the newest first
@@ -418,6 +421,7 @@
     beat_status <= status;
     beat_length <= bytes_done + {21'd0, beat_bytes};
     beat_slot <= head_slot;
+    beat_streamed <= decrypt && !held && !rejected;
   end
 
   // progress of the head request
@@ -476,10 +480,10 @@
     .scan_en   (scan_en),
     .in_valid  (beat_valid),
     .in_ready  (beat_ready),
-    .in_data   ({beat_data, beat_keep, beat_status, beat_length, beat_slot, beat_last, beat_user}),
+    .in_data   ({beat_streamed, beat_data, beat_keep, beat_status, beat_length, beat_slot, beat_last, beat_user}),
     .out_valid (out_tvalid),
     .out_ready (out_tready),
-    .out_data  ({out_tdata, out_tkeep, port_status, port_bytes, port_slot, out_tlast, out_tuser})
+    .out_data  ({port_streamed, out_tdata, out_tkeep, port_status, port_bytes, port_slot, out_tlast, out_tuser})
   );
 
   // completion report, registered so that out_tready reaches only the skid
@@ -498,6 +502,7 @@
       done_status <= port_status;
       done_bytes <= port_bytes;
       done_slot <= port_slot;
+      done_streamed <= port_streamed;
     end
   end
   assign done_length = {7'd0, done_bytes};
