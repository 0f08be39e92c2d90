--- a/rtl/spf_stripe.sv
+++ b/rtl/spf_stripe.sv
@@ -307,7 +307,7 @@
     .cond_r5(cond_r5[0])
   );
 
-  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe1 (
+  spf_stripe_pe #(.HAS_MUL(1'b0), .PREVIOUS_COMPARE(1'b1)) u_pe1 (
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
+  parameter bit PREVIOUS_COMPARE = 1'b0
 ) (
   input  logic                   clk,
   input  logic                   gclk_r2,
@@ -57,6 +58,7 @@
   logic multiply_r4;
   logic [LANE_BITS-1:0] alu_result_r4;
   logic alu_compare_r4;
+  logic condition_r4;
   logic [LANE_BITS-1:0] pass_data_r4;
   logic pass_cond_r4;
 
@@ -124,6 +126,18 @@
     alu_compare_r4 <= alu_compare_r3;
   end
 
+  // Report the compare of the row before
+  if (PREVIOUS_COMPARE) begin : g_previous
+    logic previous_compare_r4;
+
+    always_ff @(posedge gclk_r4) begin
+      previous_compare_r4 <= alu_compare_r4;
+    end
+    assign condition_r4 = previous_compare_r4;
+  end else begin : g_current
+    assign condition_r4 = alu_compare_r4;
+  end
+
   // Multiplier on even elements
   if (HAS_MUL) begin : g_mul
     spf_stripe_mul u_mul (
@@ -164,7 +178,7 @@
 
   always_ff @(posedge clk) begin
     data_r5 <= take_result ? result : pass_data_r4;
-    cond_r5 <= (take_result && compare_r4) ? alu_compare_r4 : pass_cond_r4;
+    cond_r5 <= (take_result && compare_r4) ? condition_r4 : pass_cond_r4;
   end
 
 endmodule
