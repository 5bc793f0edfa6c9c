deliberate test bug: the core reset does not clear frames_dropped, so a drop before the reset still
reads 1 after it.
--- a/build/metal_eco/source/rtl/register_port.sv
+++ b/build/metal_eco/source/rtl/register_port.sv
@@ -182,9 +182,7 @@
                       || count_overflow;
 
   always_ff @(posedge clock) begin
-    if (reset) begin
-      frames_dropped <= 1'b0;
-    end else if (drop_event) begin
+    if (drop_event) begin
       frames_dropped <= 1'b1;
     end else if (access && captured_write && status_hit && captured_data[1]) begin
       frames_dropped <= 1'b0;
