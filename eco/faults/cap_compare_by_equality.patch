deliberate test bug: a source is eligible while its unused grants differ from
its cap rather than while they are below it, so a source left above a lowered
cap is granted on.
--- a/build/eco/source/rtl/grant_allocator.sv
+++ b/build/eco/source/rtl/grant_allocator.sv
@@ -119,9 +119,9 @@
             if (withdraw[source]) begin
               below_cap[pool][source] <= cap_next != 6'd0;
             end else if (grant[pool][source]) begin
-              below_cap[pool][source] <= {1'b0, remaining} + 7'd1 < {1'b0, cap_next};
+              below_cap[pool][source] <= {1'b0, remaining} + 7'd1 != {1'b0, cap_next};
             end else begin
-              below_cap[pool][source] <= remaining < cap_next;
+              below_cap[pool][source] <= remaining != cap_next;
             end
           end
 
