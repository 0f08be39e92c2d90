--- a/rtl/spf_stripe.sv
+++ b/rtl/spf_stripe.sv
@@ -415,7 +415,7 @@
     .cond_r5(cond_r5[6])
   );
 
-  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe7 (
+  spf_stripe_pe #(.HAS_MUL(1'b0), .SHR_SATURATES(1'b1)) u_pe7 (
     .clk(clk),
     .gclk_r2(gclk_r2),
     .gclk_r3(gclk_r3),
--- a/rtl/spf_stripe_alu.sv
+++ b/rtl/spf_stripe_alu.sv
@@ -9,7 +9,8 @@
   output logic [LANE_BITS-1:0] result,
   output logic                 overflow,
   output logic                 negative,
-  output logic                 compare
+  output logic                 compare,
+  output logic                 shl_overflow
 );
 
   logic signed [LANE_BITS-1:0] a;
@@ -22,7 +23,6 @@
   logic equal;
   logic [LANE_BITS-1:0] same;
   logic [LANE_BITS-1:0] uniform;
-  logic shl_overflow;
 
   assign a = operand_a;
   assign shift = operand_b[3:0];
--- a/rtl/spf_stripe_pe.sv
+++ b/rtl/spf_stripe_pe.sv
@@ -3,7 +3,8 @@
 module spf_stripe_pe
   import spf_pkg::*;
 #(
-  parameter bit HAS_MUL = 1'b0
+  parameter bit HAS_MUL = 1'b0,
+  parameter bit SHR_SATURATES = 1'b0
 ) (
   input  logic                   clk,
   input  logic                   gclk_r2,
@@ -38,6 +39,7 @@
   logic alu_overflow;
   logic alu_negative;
   logic alu_compare;
+  logic alu_shl_overflow;
   logic is_compare;
   logic is_multiply;
 
@@ -48,6 +50,7 @@
   logic alu_overflow_r3;
   logic alu_negative_r3;
   logic alu_compare_r3;
+  logic shr_overflow_r3;
   logic [LANE_BITS-1:0] alu_saturated;
   logic [LANE_BITS-1:0] pass_data_r3;
   logic pass_cond_r3;
@@ -87,7 +90,8 @@
     .result(alu_result),
     .overflow(alu_overflow),
     .negative(alu_negative),
-    .compare(alu_compare)
+    .compare(alu_compare),
+    .shl_overflow(alu_shl_overflow)
   );
 
   assign is_compare = (opcode_r2 >= OP_CMPEQ[3:0]) && (opcode_r2 <= OP_CMPLE[3:0]);
@@ -104,9 +108,19 @@
     alu_compare_r3 <= alu_compare;
   end
 
+  // Saturate SHR on a lost sign bit, in a register of its own since
+  // alu_overflow_r3 has no slack to spare
+  if (SHR_SATURATES) begin : g_shr
+    always_ff @(posedge gclk_r3) begin
+      shr_overflow_r3 <= (opcode_r2 == OP_SHR[3:0]) && alu_shl_overflow;
+    end
+  end else begin : g_no_shr
+    assign shr_overflow_r3 = 1'b0;
+  end
+
   // Saturate the ALU result
   always_comb begin
-    if (!alu_overflow_r3) begin
+    if (!(alu_overflow_r3 || shr_overflow_r3)) begin
       alu_saturated = alu_result_r3;
     end else if (alu_negative_r3) begin
       alu_saturated = MIN_Q15;
