deliberate test bug: the allocator takes the caps in force where it needs the
next ones, so a write reaches its grants one cycle after reg_acknowledge
rises.
--- a/build/eco/source/rtl/rx_deaggregator.sv
+++ b/build/eco/source/rtl/rx_deaggregator.sv
@@ -350,8 +350,8 @@
     .grant_ack_mark     (grant_ack_mark),
     .active_cap         (active_cap),
     .idle_cap           (idle_cap),
-    .active_cap_next    (active_cap_next),
-    .idle_cap_next      (idle_cap_next),
+    .active_cap_next    (active_cap),
+    .idle_cap_next      (idle_cap),
     .request_valid      (request_valid),
     .request_class      (request_class),
     .request_entry      (request_entry),
