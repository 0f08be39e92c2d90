--- a/rtl/spf_fabric_drain.sv
+++ b/rtl/spf_fabric_drain.sv
@@ -65,7 +65,7 @@
   // Issue a read or an acknowledge only while the stage has room for it
   // The decision looks at registered occupancy alone, so a stall on the
   // stream is seen one cycle late and the stage absorbs the read in flight.
-  assign space = ({1'b0, count} + {2'd0, arrival_valid}) < 3'(STAGE_ENTRIES);
+  assign space = ({1'b0, count} + {2'd0, arrival_valid}) < 3'd2;
   assign ack_due = ack_valid && (ack_entry[45:38] == rows_read);
   assign ack_pop = space && ack_due;
   assign row_read = space && !ack_due && row_available;
