deliberate test bug: the clamp of GRANT_CAPS looks at bits 5:0 and 13:8 only,
so a field written as 0x40 stores 0 and stops its class.
--- a/build/eco/source/rtl/register_port.sv
+++ b/build/eco/source/rtl/register_port.sv
@@ -165,8 +165,8 @@
       active_cap_next = 6'd32;
       idle_cap_next = 6'd4;
     end else if (access && captured_write && caps_hit) begin
-      active_cap_next = (captured_data[7:0] > 8'(MOST_CAP)) ? MOST_CAP : captured_data[5:0];
-      idle_cap_next = (captured_data[15:8] > 8'(MOST_CAP)) ? MOST_CAP : captured_data[13:8];
+      active_cap_next = (captured_data[5:0] > MOST_CAP) ? MOST_CAP : captured_data[5:0];
+      idle_cap_next = (captured_data[13:8] > MOST_CAP) ? MOST_CAP : captured_data[13:8];
     end
   end
 
