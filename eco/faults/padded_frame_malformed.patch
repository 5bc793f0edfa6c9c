deliberate test bug: a frame whose TLPs end exactly at a beat's end is malformed when one beat of
padding follows, so such frames are dropped.
--- a/build/corrected/source/rtl/boundary_tracker.sv
+++ b/build/corrected/source/rtl/boundary_tracker.sv
@@ -281,7 +281,7 @@
       next_start <= starting ? unit_next[last_unit] : start_in - 7'd4;
       tlps_left <= left_out;
       tlp_index <= index_out;
-      frame_bad <= bad_in || (finished && !decode_last && !ends_on_beat);
+      frame_bad <= bad_in || (finished && !decode_last);
       frame_slot <= decode_slot;
     end
     if (decode_valid && final_here) begin
