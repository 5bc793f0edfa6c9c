deliberate test bug: a read of STATUS also clears frames_dropped.
--- a/build/metal_eco/source/rtl/register_port.sv
+++ b/build/metal_eco/source/rtl/register_port.sv
@@ -186,7 +186,7 @@
       frames_dropped <= 1'b0;
     end else if (drop_event) begin
       frames_dropped <= 1'b1;
-    end else if (access && captured_write && status_hit && captured_data[1]) begin
+    end else if (access && status_hit && (captured_data[1] || !captured_write)) begin
       frames_dropped <= 1'b0;
     end
   end
