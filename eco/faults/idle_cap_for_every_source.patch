deliberate test bug: the allocator compares every source with the idle cap,
so an active source is granted no more than an idle one.
--- a/build/eco/source/rtl/grant_allocator.sv
+++ b/build/eco/source/rtl/grant_allocator.sv
@@ -115,7 +115,7 @@
             logic [5:0] cap_next;
             idle_next = open_request[source]
                         || (issued == 2'd0 && (idle[pool][source] || quiet[pool][source] == 10'(IDLE_CYCLES - 2)));
-            cap_next = idle_next ? idle_cap_next : active_cap_next;
+            cap_next = idle_next ? idle_cap_next : idle_cap_next;
             if (withdraw[source]) begin
               below_cap[pool][source] <= cap_next != 6'd0;
             end else if (grant[pool][source]) begin
