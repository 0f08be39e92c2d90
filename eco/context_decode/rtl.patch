--- a/rtl/spf_stripe.sv
+++ b/rtl/spf_stripe.sv
@@ -84,8 +84,8 @@
     ctl_context_q <= ctl_context;
   end
 
-  // Skip the stripe when disabled or when the slot does not exist
-  assign enable = ctl_enable_q && (32'(ctl_context_q) < CONTEXTS);
+  // Skip the stripe when disabled or from context 5 up
+  assign enable = ctl_enable_q && (32'(ctl_context_q) < 5);
 
   // Carry the enable with the row
   always_ff @(posedge clk) begin
