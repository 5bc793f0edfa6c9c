deliberate test bug: below four starts per beat the descriptor FIFO stops a write at a frame's last
descriptor, so it drains at less than STARTS_PER_BEAT a cycle and paced frames overflow it.
--- a/build/corrected/source/rtl/boundary_tracker.sv
+++ b/build/corrected/source/rtl/boundary_tracker.sv
@@ -508,7 +508,7 @@
         head[position] = entries[read_pointer + 5'(position)];
         lane = head[position].index[1:0];
         free = !pop_valid[lane] && !(pop_done && head[position].done);
-        if (stopped || occupancy <= 6'(position)
+        if (stopped || occupancy <= 6'(position) || (pop_count != 3'd0 && head[position].index == 5'd0)
             || (carry_load && (!free || head[position].done || head[position].index == 5'd0))) begin
           stopped = 1'b1;
         end else begin
