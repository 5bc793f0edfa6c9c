deliberate test bug: the release engine's turns act as one, as in release 2.3. A handover moves the turn of
every class, and the last pick keeps its turn in any ready class, so a read picked while the posted queue
is full carries its source into the posted stream and draws the turn back to it.
--- a/build/corrected/source/rtl/release_engine.sv
+++ b/build/corrected/source/rtl/release_engine.sv
@@ -406,7 +406,7 @@
 
     pick_keeps = 1'b0;
     for (int source = 0; source < SOURCES; source++) begin
-      pick_keeps = pick_keeps | (last_pick[source] & |(ready[source] & room_at_pick));
+      pick_keeps = pick_keeps | (last_pick[source] & |ready[source]);
     end
     source_ordered = (|source_after_turn) ? source_after_turn : source_request;
     source_pick = pick_keeps ? last_pick : source_ordered & ~(source_ordered - 8'd1);
@@ -444,7 +444,7 @@
         last_pick <= 8'd1 << pick_source;
       end
       if (pick_valid && !pick_keeps) begin
-        turn_source[pick_class] <= pick_source;
+        turn_source <= {3{pick_source}};
         room_at_pick <= queue_room;
       end else if (pick_valid) begin
         room_at_pick <= room_at_pick | (3'd1 << pick_class);
