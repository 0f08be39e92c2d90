--- a/rtl/spf_fabric_skip.sv
+++ b/rtl/spf_fabric_skip.sv
@@ -115,7 +115,7 @@
   always_ff @(posedge clk) begin
     if (mask_start) begin
       mask_stripe <= 3'd7;
-      demand <= 8'd0;
+      demand <= 8'hff;
       mask_result <= 8'd0;
       skip_q <= skip_request;
     end else if (mask_busy) begin
