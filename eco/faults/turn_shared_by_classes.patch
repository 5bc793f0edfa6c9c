deliberate test bug: a handover of the release engine's turn moves the turn of every class, so a pick
made while the posted queue is full sends the posted turn back to the source that was picked.
--- a/build/corrected/source/rtl/release_engine.sv
+++ b/build/corrected/source/rtl/release_engine.sv
@@ -437,7 +437,7 @@
         last_pick <= 8'd1 << pick_source;
       end
       if (pick_valid && !pick_keeps) begin
-        turn_source[pick_class] <= pick_source;
+        turn_source <= {3{pick_source}};
       end
     end
   end
