deliberate test bug: the release engine's checks stay armed in scan shift mode, where its functional
invariants need not hold.
--- a/build/corrected/source/rtl/release_engine.sv
+++ b/build/corrected/source/rtl/release_engine.sv
@@ -585,15 +585,11 @@
 
 `ifndef SYNTHESIS
   // The checks are armed by the first reset, so that a random start state is
-  // never judged. A test mode runs this logic on scan_clk, where the checks
-  // need not hold, so scan_mode disarms them until a reset in functional mode.
-  // It is read from the top by name, as this module has no such port.
+  // never judged
   logic checks_armed = 1'b0;
 
-  always_ff @(posedge clock or posedge rx_deaggregator.scan_mode) begin
-    if (rx_deaggregator.scan_mode) begin
-      checks_armed <= 1'b0;
-    end else if (reset) begin
+  always_ff @(posedge clock) begin
+    if (reset) begin
       checks_armed <= 1'b1;
     end
   end
