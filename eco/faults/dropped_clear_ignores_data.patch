deliberate test bug: every write to STATUS clears frames_dropped, bit 1 written as 0 included.
--- a/build/metal_eco/source/rtl/register_port.sv
+++ b/build/metal_eco/source/rtl/register_port.sv
@@ -186,7 +186,7 @@
       frames_dropped <= 1'b0;
     end else if (drop_event) begin
       frames_dropped <= 1'b1;
-    end else if (access && captured_write && status_hit && captured_data[1]) begin
+    end else if (access && captured_write && status_hit) begin
       frames_dropped <= 1'b0;
     end
   end
