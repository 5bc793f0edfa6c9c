deliberate test bug: a duplicate frame does not set frames_dropped, so count_duplicate is left out of the
events that set the bit while FRAMES_DUPLICATE still counts it.
--- a/build/metal_eco/source/rtl/register_port.sv
+++ b/build/metal_eco/source/rtl/register_port.sv
@@ -178,7 +178,7 @@
   end
 
   // Dropped frames. A drop in the cycle of a clearing write leaves the bit set.
-  assign drop_event = count_behind || count_outside || count_duplicate || count_error || count_malformed
+  assign drop_event = count_behind || count_outside || count_error || count_malformed
                       || count_overflow;
 
   always_ff @(posedge clock) begin
