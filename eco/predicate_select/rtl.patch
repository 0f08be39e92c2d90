--- a/rtl/spf_stripe.sv
+++ b/rtl/spf_stripe.sv
@@ -379,7 +379,7 @@
     .cond_r5(cond_r5[4])
   );
 
-  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe5 (
+  spf_stripe_pe #(.HAS_MUL(1'b0), .PASS_ON_COMPARE(1'b1)) u_pe5 (
     .clk(clk),
     .gclk_r2(gclk_r2),
     .gclk_r3(gclk_r3),
--- a/rtl/spf_stripe_pe.sv
+++ b/rtl/spf_stripe_pe.sv
@@ -3,7 +3,8 @@
 module spf_stripe_pe
   import spf_pkg::*;
 #(
-  parameter bit HAS_MUL = 1'b0
+  parameter bit HAS_MUL = 1'b0,
+  parameter bit PASS_ON_COMPARE = 1'b0
 ) (
   input  logic                   clk,
   input  logic                   gclk_r2,
@@ -163,7 +164,7 @@
   assign take_result = enable_r4 && use_r4;
 
   always_ff @(posedge clk) begin
-    data_r5 <= take_result ? result : pass_data_r4;
+    data_r5 <= (take_result && !(PASS_ON_COMPARE && compare_r4)) ? result : pass_data_r4;
     cond_r5 <= (take_result && compare_r4) ? alu_compare_r4 : pass_cond_r4;
   end
 
