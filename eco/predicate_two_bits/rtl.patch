--- a/rtl/spf_stripe.sv
+++ b/rtl/spf_stripe.sv
@@ -307,7 +307,7 @@
     .cond_r5(cond_r5[0])
   );
 
-  spf_stripe_pe #(.HAS_MUL(1'b0)) u_pe1 (
+  spf_stripe_pe #(.HAS_MUL(1'b0), .PREDICATE_TWO_BITS(1'b1)) u_pe1 (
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
+  parameter bit PREDICATE_TWO_BITS = 1'b0
 ) (
   input  logic                   clk,
   input  logic                   gclk_r2,
@@ -68,7 +69,7 @@
   // Decode the opcode, illegal words act as PASS
   assign legal = (opcode_r1 < OP_MUL) || (HAS_MUL && (opcode_r1 == OP_MUL));
   assign opcode = legal ? opcode_r1[3:0] : OP_PASS[3:0];
-  assign predicate_fail = pred_en_r1 && (pred_bit != pred_sense_r1);
+  assign predicate_fail = pred_en_r1 && ((pred_bit != pred_sense_r1) || (PREDICATE_TWO_BITS && (pass_cond_r1 != pred_sense_r1)));
   assign use_result = (opcode != OP_PASS[3:0]) && !predicate_fail;
 
   // Operand register R2
