deliberate test bug: GRANT_CAPS is not loaded by the core reset, so a written
value survives it and the caps come up unknown at power-on.
--- a/build/eco/source/rtl/register_port.sv
+++ b/build/eco/source/rtl/register_port.sv
@@ -161,10 +161,7 @@
   always_comb begin
     active_cap_next = active_cap;
     idle_cap_next = idle_cap;
-    if (reset) begin
-      active_cap_next = 6'd32;
-      idle_cap_next = 6'd4;
-    end else if (access && captured_write && caps_hit) begin
+    if (access && captured_write && caps_hit) begin
       active_cap_next = (captured_data[7:0] > 8'(MOST_CAP)) ? MOST_CAP : captured_data[5:0];
       idle_cap_next = (captured_data[15:8] > 8'(MOST_CAP)) ? MOST_CAP : captured_data[13:8];
     end
