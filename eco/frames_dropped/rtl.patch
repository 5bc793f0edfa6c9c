diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -71,6 +71,8 @@
   logic                      counter_hit;
   logic [2:0]                counter_index;
   logic [31:0]               read_value;
+  logic                      drop_event;
+  logic                      frames_dropped;
   logic [SOURCES-1:0]        source_select;
   logic [SOURCES-1:0]        source_write;
   logic [COUNTERS-1:0][31:0] counter;
@@ -129,7 +131,7 @@
       read_value = IDENTITY;
     end
     if (status_hit) begin
-      read_value = {credit_count[2], credit_count[1], credit_count[0], 7'd0, credit_ready};
+      read_value = {credit_count[2], credit_count[1], credit_count[0], 6'd0, frames_dropped, credit_ready};
     end
     if (caps_hit) begin
       read_value = {18'd0, idle_cap, 2'd0, active_cap};
@@ -175,6 +177,20 @@
     idle_cap <= idle_cap_next;
   end
 
+  // Dropped frames. A drop in the cycle of a clearing write leaves the bit set.
+  assign drop_event = count_behind || count_outside || count_duplicate || count_error || count_malformed
+                      || count_overflow;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      frames_dropped <= 1'b0;
+    end else if (drop_event) begin
+      frames_dropped <= 1'b1;
+    end else if (access && captured_write && status_hit && captured_data[1]) begin
+      frames_dropped <= 1'b0;
+    end
+  end
+
   // Source control pulses. An open or a base write needs a closed and empty source.
   always_ff @(posedge clock) begin
     if (reset) begin
