--- a/tests/unit/combiner_tb.sv
+++ b/tests/unit/combiner_tb.sv
@@ -53,6 +53,7 @@
   logic [63:0]  rel_wdata;
   logic         gh_valid;
   logic         gh_ready;
+  logic         gh_offered;
   logic [63:0]  gh_digit;
   logic         gh_first;
   logic         gh_last;
@@ -393,11 +394,14 @@
     end
   end
 
+  // the GHASH stand-in stalls at random, but never while two digits wait, as the real GHASH (make formal)
+  assign gh_ready = gh_offered || dut.digit_count >= 2'd2;
+
   // release buffer, GHASH, tag stage and output stage
   always @(posedge clk) begin
     if (rst) begin
       rel_wready <= 1'b0;
-      gh_ready <= 1'b0;
+      gh_offered <= 1'b0;
       sum_ready <= 1'b0;
       bnd_ready <= 1'b0;
       boundaries_pushed = 0;
@@ -473,7 +477,7 @@
       end
 
       rel_wready <= chance(out_rate);
-      gh_ready <= chance(out_rate);
+      gh_offered <= chance(out_rate);
       sum_ready <= chance(out_rate);
       bnd_ready <= chance(out_rate);
     end
