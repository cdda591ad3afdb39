--- a/rtl/tunny_orderer.sv
+++ b/rtl/tunny_orderer.sv
@@ -239,7 +239,7 @@
     end
   end
 
-  // error counters
+  // error counters, which saturate at 0xffff
   logic [3:0]  count_event;
   logic [15:0] count_gray [4];
   logic        stray_seen;
@@ -267,7 +267,8 @@
     logic [15:0] gray;
     logic [15:0] binary_next;
 
-    assign binary_next = rst ? 16'd0 : binary + 16'd1;
+    // a count at its top value holds until the core reset
+    assign binary_next = rst ? 16'd0 : binary + 16'(binary != 16'hffff);
 
     tunny_clock_gate u_count_gate (
       .clk         (clk),
