deliberate test bug: a clearing write to STATUS wins over a drop in the same cycle, so that drop is
lost from frames_dropped.
--- a/build/metal_eco/source/rtl/register_port.sv
+++ b/build/metal_eco/source/rtl/register_port.sv
@@ -184,10 +184,10 @@
   always_ff @(posedge clock) begin
     if (reset) begin
       frames_dropped <= 1'b0;
-    end else if (drop_event) begin
-      frames_dropped <= 1'b1;
     end else if (access && captured_write && status_hit && captured_data[1]) begin
       frames_dropped <= 1'b0;
+    end else if (drop_event) begin
+      frames_dropped <= 1'b1;
     end
   end
 
