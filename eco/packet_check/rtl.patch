--- a/rtl/spf_fabric_parser.sv
+++ b/rtl/spf_fabric_parser.sv
@@ -136,7 +136,7 @@
     end
   end
 
-  assign slot_in_range = ({1'b0, head_slot} < 4'(CONTEXTS));
+  assign slot_in_range = ({1'b0, head_slot} < 4'(CONTEXTS)) && (head_slot != 3'd5);
   assign slot_is_selected = selected && (head_slot == 3'(selected_slot));
 
   // Check a packet of one beat in the specified order
