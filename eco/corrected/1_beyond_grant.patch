diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=credit_start +then=idle_grants",
       "+test=window +then=slow_framer,dropped_classes",
       "+test=registers +then=caps_registers,caps_reset,dropped_clear",
-      "+test=review_a +then=one_unit_stream",
+      "+test=review_a +then=one_unit_stream,beyond_grant",
       "+test=review_b +then=caps_lowered",
       "+test=review_e +then=caps_meet_grant,caps_zero",
       "+test=four_starts +then=four_starts_open"
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -362,9 +362,14 @@
                       f"{frame.index} are issued", arg=int(posted_only), value=frame.index)
         self.settle()
 
-    def check_waiting(self, frame, cls):
-        self.emit("check_waiting", f"the {('posted', 'non-posted', 'completion')[cls]} TLPs of frame "
-                  f"{frame.index} are not issued yet", arg=cls, value=frame.index)
+    def check_waiting(self, frame, cls, issued=0):
+        name = ('posted', 'non-posted', 'completion')[cls]
+        comment = f"the {name} TLPs of frame {frame.index} are not issued yet"
+        if issued == 1:
+            comment = f"the first {name} TLP of frame {frame.index} is issued and the rest wait"
+        elif issued:
+            comment = f"the first {issued} {name} TLPs of frame {frame.index} are issued and the rest wait"
+        self.emit("check_waiting", comment, arg=cls, value=frame.index, extra=issued)
 
     def measure(self, figure, warmup, cycles, min_input_permille=0, min_lane_pct=0.0):
         self.wait_cycles(warmup)
@@ -1826,10 +1831,91 @@
     return case
 
 
+# Requests beyond their grants
+
+def beyond_grant():
+    case = Case("beyond_grant", 31)
+    case.capacity(POSTED, 255)
+    case.capacity(NONPOSTED, 6)
+    case.capacity(COMPLETION, 6)
+    for cls in (POSTED, NONPOSTED, COMPLETION):
+        case.credit(cls, CREDIT_AT_ONCE)
+    requests = (NONPOSTED, COMPLETION)
+
+    def held_credits(comment):
+        case.read_check(REG_STATUS, case.model.register_read(REG_STATUS), 0xFFFF0000, comment=comment)
+
+    def release_holder():
+        case.close(0)
+        case.wait_empty(0)
+        case.wait_issued(sent)
+        held_credits("each waiting request took a credit that source 0 gave back")
+        for cls in requests:
+            case.credit(cls, CREDIT_AT_ONCE)
+        case.wait_drain()
+        case.check_counters()
+        case.check_idle_state()
+
+    # Source 0 holds every credit of both request classes, and source 1 sends a request of each with no grant
+    case.write_caps(0x2020)
+    case.open_and_expect(0, 0x0100)
+    case.wait_cycles(200)
+    for cls in requests:
+        case.check_grant(0, cls)
+        case.check_unused(0, cls)
+        case.credit(cls, CREDIT_HOLD)
+    case.open_and_expect(1, 0x0200)
+    case.wait_cycles(100)
+    for cls in requests:
+        case.check_grant(1, cls)
+    case.pace(100)
+    completion_first = case.stream(1, 1, lambda rng: [(COMPLETION, 1), (POSTED, 2)], inject_grant=True)
+    read_last = case.stream(1, 1, lambda rng: [(POSTED, 2), (NONPOSTED, 1)], inject_grant=True)
+    sent = completion_first + read_last
+    case.queue(sent)
+    case.wait_sent()
+    case.wait_issued(sent, posted_only=True)
+    case.wait_cycles(64)
+    case.check_waiting(completion_first[0], COMPLETION)
+    case.check_waiting(read_last[0], NONPOSTED)
+    held_credits("no credit taken while source 0 holds them all as grants")
+    for cls in requests:
+        case.check_unused(0, cls)
+    release_holder()
+
+    # Source 1 holds one grant of each class and sends two requests of each in one frame, so that the second is
+    # offered in lane 1 beside the first
+    case.core_reset(4, 300)
+    case.write_caps(0x0505)
+    case.open_and_expect(0, 0x0300)
+    case.wait_cycles(100)
+    case.open_and_expect(1, 0x0400)
+    case.wait_cycles(100)
+    for source in (0, 1):
+        for cls in requests:
+            case.check_unused(source, cls)
+    for cls in requests:
+        case.credit(cls, CREDIT_HOLD)
+    sent = [case.stream(1, 1, lambda rng: [(cls, 1), (cls, 1), (POSTED, 2)], inject_grant=True)[0]
+            for cls in requests]
+    case.queue(sent)
+    case.wait_sent()
+    case.wait_issued(sent, posted_only=True)
+    case.wait_cycles(64)
+    for frame, cls in zip(sent, requests):
+        case.check_waiting(frame, cls, issued=1)
+    held_credits("only the granted request of each class took a credit")
+    for source in (0, 1):
+        for cls in requests:
+            case.check_unused(source, cls)
+    release_holder()
+    return case
+
+
 RUNS = (workload, short_frames, nonposted_hold, posted_hold, resets, credit_start, window, registers,
         review_a, review_b, review_e, four_starts, posted_stream, idle_grants, one_unit_stream, slow_framer,
         four_starts_open, caps_registers, caps_reset, caps_lowered, caps_meet_grant, caps_zero, quiet_holders,
-        dropped_classes, dropped_clear, dropped_same_cycle, dropped_reset, write_cut_by_reset)
+        dropped_classes, dropped_clear, dropped_same_cycle, dropped_reset, write_cut_by_reset, beyond_grant)
 
 
 def main():
diff -ruN a/model/rx_deaggregator_model.py b/model/rx_deaggregator_model.py
--- a/model/rx_deaggregator_model.py
+++ b/model/rx_deaggregator_model.py
@@ -397,7 +397,11 @@
         ordered = sorted(state.slots.values(), key=lambda slot: sequence_distance(slot.sequence, state.base))
         return [(slot, index) for slot in ordered if slot.released for index in range(len(slot.tlps))]
 
-    def has_credit(self, cls):
+    def has_credit(self, source, cls):
+        """A credit for the source's next TLP of cls. A request beyond the source's grants takes only a credit
+        that no source holds as an unused grant, so that every grant stays backed."""
+        if cls != POSTED and self.sources[source].unused[cls] == 0:
+            return self.credits[cls] > sum(state.unused[cls] for state in self.sources)
         return not self.hold[cls] or self.credits[cls] > 0
 
     def legal_next(self):
@@ -410,7 +414,7 @@
                 if index in slot.issued:
                     continue
                 cls = slot.tlps[index].cls
-                if cls not in blocked and POSTED not in blocked and self.has_credit(cls):
+                if cls not in blocked and POSTED not in blocked and self.has_credit(source, cls):
                     choices.append((source, slot, index))
                 blocked.add(cls)
         return choices
diff -ruN a/model/test_rx_deaggregator_model.py b/model/test_rx_deaggregator_model.py
--- a/model/test_rx_deaggregator_model.py
+++ b/model/test_rx_deaggregator_model.py
@@ -415,6 +415,48 @@
             self.assertEqual(check_order(streams, model.issued_trace), [])
             self.assertEqual(missing(streams, model.issued_trace), [])
 
+    def test_request_beyond_its_grant_waits_for_a_credit_no_source_holds(self):
+        rng = random.Random(4)
+        model = ReferenceModel()
+        model.register_write(REG_GRANT_CAPS, 0x2020)
+        model.set_crossbar(POSTED, hold=False, capacity=255)
+        model.set_crossbar(COMPLETION, hold=False, capacity=6)
+        model.register_write(source_register(REG_SOURCE_CONTROL, 0), 1)
+        model.allocate_grants()
+        model.register_write(source_register(REG_SOURCE_CONTROL, 1), 1)
+        model.allocate_grants()
+        self.assertEqual([state.unused[COMPLETION] for state in model.sources[:2]], [6, 0])
+        model.set_crossbar(COMPLETION, hold=True)
+        model.receive(frame(0, 1, [(COMPLETION, 1), (POSTED, 2)], rng))
+        self.assertEqual([model.sources[1].slots[0].tlps[index].cls for _, _, index in model.drain()], [POSTED])
+        self.assertEqual((model.credits[COMPLETION], model.sources[0].unused[COMPLETION]), (6, 6))
+
+        # Closing the holder frees its grants, and the completion takes one of those credits
+        model.register_write(source_register(REG_SOURCE_CONTROL, 0), 0)
+        self.assertEqual(len(model.drain()), 1)
+        self.assertEqual(model.credits[COMPLETION], 5)
+        self.assertEqual(sum(state.unused[COMPLETION] for state in model.sources), 5)
+
+    def test_granted_request_issues_and_the_next_one_waits(self):
+        rng = random.Random(6)
+        model = ReferenceModel()
+        model.register_write(REG_GRANT_CAPS, 0x0505)
+        model.set_crossbar(POSTED, hold=False, capacity=255)
+        model.set_crossbar(NONPOSTED, hold=False, capacity=6)
+        for source in (0, 1):
+            model.register_write(source_register(REG_SOURCE_CONTROL, source), 1)
+            model.allocate_grants()
+        self.assertEqual([state.unused[NONPOSTED] for state in model.sources[:2]], [5, 1])
+        model.set_crossbar(NONPOSTED, hold=True)
+        model.receive(frame(0, 1, [(NONPOSTED, 1), (NONPOSTED, 1), (POSTED, 2)], rng))
+        self.assertEqual(sorted(index for _, _, index in model.drain()), [0, 2])
+        self.assertEqual(model.credits[NONPOSTED], 5)
+        self.assertEqual([state.unused[NONPOSTED] for state in model.sources[:2]], [5, 0])
+
+        # The spent credit comes back, and no source holds it
+        model.set_crossbar(NONPOSTED, hold=False)
+        self.assertEqual(len(model.drain()), 1)
+
     def test_posted_pass_a_read_without_credit(self):
         model = opened(base=0)
         model.set_crossbar(POSTED, hold=False, capacity=64)
diff -ruN a/rtl/grant_allocator.sv b/rtl/grant_allocator.sv
--- a/rtl/grant_allocator.sv
+++ b/rtl/grant_allocator.sv
@@ -1,23 +1,30 @@
 // Grants of non-posted and completion credits to the sources. Each cycle and
 // class, one open source in rotating order that holds fewer unused grants
 // than its cap is granted one credit, if the credits held exceed the unused
-// grants of all sources. The cap is the active cap while the source issues
-// TLPs of the class, and the idle cap once it has issued none for 1,024
-// cycles or was just opened; both come from GRANT_CAPS. Whether a source is
-// below its cap is registered from the next unused count, state and caps, so
-// that the grant choice sees one registered bit.
+// grants of all sources and the offered TLPs that hold no grant. The cap is
+// the active cap while the source issues TLPs of the class, and the idle cap
+// once it has issued none for 1,024 cycles or was just opened; both come from
+// GRANT_CAPS. Whether a source is below its cap is registered from the next
+// unused count, state and caps, so that the grant choice sees one registered
+// bit.
 // A source's unused grants fall as its TLPs of the class issue, and return to
-// the pool when it is opened or closed and empty.
+// the pool when it is opened or closed and empty. The ordering engine learns
+// which sources hold grants beyond the TLPs on offer, and how many credits no
+// source holds, so that a TLP beyond its grant leaves every grant backed.
 module grant_allocator
   import rx_deaggregator_pkg::*;
 (
   input  logic                     clock,
   input  logic                     reset,
 
-  // Credit counters of the non-posted and completion classes
+  // Credit counters of the non-posted and completion classes, and the
+  // credits returned into them
   input  logic [1:0][7:0]          credit,
+  input  logic [1:0][1:0]          credit_returned,
 
-  // TLPs taken by the realigner
+  // TLPs on offer, and those of them taken by the realigner
+  input  logic [1:0]               offer_valid,
+  input  logic [1:0]               offer_ungranted,
   input  logic [1:0]               issue_valid,
   input  logic [1:0][1:0]          issue_class,
   input  logic [1:0][2:0]          issue_source,
@@ -35,7 +42,15 @@
 
   output logic [SOURCES-1:0][7:0]  grant_nonposted,
   output logic [SOURCES-1:0][7:0]  grant_completion,
-  output logic [SOURCES-1:0]       grant_ack_mark
+  output logic [SOURCES-1:0]       grant_ack_mark,
+
+  // Unused grants beyond the source's TLPs on offer, at least one and two
+  output logic [1:0][SOURCES-1:0]  spare_one,
+  output logic [1:0][SOURCES-1:0]  spare_two,
+
+  // Credits that no source holds, and a grant in this cycle
+  output logic [1:0][7:0]          credit_free,
+  output logic [1:0]               granting
 );
 
   localparam int MOST_UNUSED = 32;
@@ -43,8 +58,6 @@
 
   logic [1:0][SOURCES-1:0][5:0]  unused;
   logic [1:0][SOURCES-1:0][7:0]  cumulative;
-  logic [1:0][8:0]               unused_total;
-  logic [1:0]                    granted;
   logic [1:0][2:0]               last_source;
   logic [1:0][SOURCES-1:0]       grant;
   logic [1:0][SOURCES-1:0][9:0]  quiet;
@@ -60,9 +73,23 @@
     logic [SOURCES-1:0] ordered;
     logic               pool_holds;
     logic [2:0]         granted_source;
+    logic [1:0]         held_back;
+
+    // Offered TLPs that take a credit no source holds
+    assign held_back = 2'(offer_valid[0] && offer_ungranted[0] && issue_class[0] == 2'(pool + 1))
+                     + 2'(offer_valid[1] && offer_ungranted[1] && issue_class[1] == 2'(pool + 1));
+    assign pool_holds = credit_free[pool] > 8'(held_back);
+    assign granting[pool] = |grant[pool];
 
-    // The total is a cycle old, so a grant in the last cycle is counted on top
-    assign pool_holds = {1'b0, credit[pool]} > unused_total[pool] + 9'(granted[pool]);
+    always_comb begin
+      for (int source = 0; source < SOURCES; source++) begin
+        logic [1:0] offered;
+        offered = 2'(offer_valid[0] && issue_class[0] == 2'(pool + 1) && issue_source[0] == 3'(source))
+                + 2'(offer_valid[1] && issue_class[1] == 2'(pool + 1) && issue_source[1] == 3'(source));
+        spare_one[pool][source] = unused[pool][source] > 6'(offered);
+        spare_two[pool][source] = unused[pool][source] > 6'(offered) + 6'd1;
+      end
+    end
 
     always_comb begin
       for (int source = 0; source < SOURCES; source++) begin
@@ -81,14 +108,16 @@
       if (reset) begin
         unused[pool] <= '0;
         cumulative[pool] <= '0;
-        unused_total[pool] <= '0;
-        granted[pool] <= 1'b0;
+        credit_free[pool] <= '0;
         last_source[pool] <= '0;
         quiet[pool] <= '1;
         idle[pool] <= '1;
         below_cap[pool] <= '1;
       end else begin
         logic [8:0] total;
+        logic [1:0] used;
+        logic [8:0] counted;
+        logic [9:0] free;
         total = '0;
         for (int source = 0; source < SOURCES; source++) begin
           logic [1:0] issued;
@@ -138,8 +167,19 @@
             idle[pool][source] <= quiet[pool][source] == 10'(IDLE_CYCLES - 2);
           end
         end
-        unused_total[pool] <= total;
-        granted[pool] <= |grant[pool];
+
+        // Credits free of grants next cycle, against the unused counts before
+        // this cycle's issues so that it never runs high. Each arm is one
+        // sum, which keeps the carry chains apart.
+        used = 2'(issue_valid[0] && issue_class[0] == 2'(pool + 1))
+             + 2'(issue_valid[1] && issue_class[1] == 2'(pool + 1));
+        counted = {1'b0, credit[pool]} + 9'(credit_returned[pool]) - 9'(used);
+        if (counted[8]) begin
+          free = 10'd255 - {1'b0, total} - 10'(granting[pool]);
+        end else begin
+          free = {2'b0, credit[pool]} + 10'(credit_returned[pool]) - 10'(used) - {1'b0, total} - 10'(granting[pool]);
+        end
+        credit_free[pool] <= free[9] ? 8'd0 : free[7:0];
         if (|grant[pool]) begin
           last_source[pool] <= granted_source;
         end
@@ -199,6 +239,7 @@
           held = held + 9'(unused[pool][source]);
         end
         grant_within_pool: assert (!(|grant[pool]) || held < {1'b0, credit[pool]});
+        grants_backed: assert (held <= {1'b0, credit[pool]});
         grant_to_open_source: assert ((grant[pool] & ~source_open) == '0);
         for (int source = 0; source < SOURCES; source++) begin
           assert (unused[pool][source] <= 6'(MOST_UNUSED));
diff -ruN a/rtl/ordering_engine.sv b/rtl/ordering_engine.sv
--- a/rtl/ordering_engine.sv
+++ b/rtl/ordering_engine.sv
@@ -5,7 +5,9 @@
 // offer register toward the realigner, in frame order where the heads allow
 // it. A non-posted or completion entry is eligible once its index is below
 // the write count that the oldest waiting posted word recorded, or when no
-// posted entry waits.
+// posted entry waits. Such an entry takes a credit against an unused grant of
+// its source, or else, as a TLP beyond its grant, only a credit that no
+// source holds, so that every grant stays backed.
 module ordering_engine
   import rx_deaggregator_pkg::*;
 (
@@ -76,6 +78,14 @@
   logic [2:0][1:0]         offered;
   logic [2:0]              credit_for_one;
   logic [2:0]              credit_for_two;
+  logic [1:0][SOURCES-1:0] spare_one;
+  logic [1:0][SOURCES-1:0] spare_two;
+  logic [1:0][7:0]         credit_free;
+  logic [1:0]              granting;
+  logic [2:1]              granted_first;
+  logic [2:1]              granted_second;
+  logic [2:1]              request_for_one;
+  logic [2:1]              request_for_two;
   logic [2:1]              clear_first;
   logic [2:1]              clear_second;
   logic [2:1]              clear_after;
@@ -95,6 +105,8 @@
   logic [1:0]              lane_valid;
   logic [1:0][1:0]         lane_class;
   tlp_entry_t [1:0]        lane_entry;
+  logic [1:0]              lane_ungranted;
+  logic [1:0]              request_ungranted;
   logic                    offer_load;
   logic [1:0]              issued;
   logic [2:0][1:0]         used;
@@ -390,6 +402,26 @@
     end
   end
 
+  // Request heads against their sources' grants. A head beyond its grant
+  // also leaves room for this cycle's grant and for lane 0.
+  always_comb begin
+    for (int class_code = 1; class_code < 3; class_code++) begin
+      logic [2:0] first_source;
+      logic [2:0] second_source;
+      logic [8:0] reserved;
+      first_source = head_entry[class_code][0].slot[4:2];
+      second_source = head_entry[class_code][1].slot[4:2];
+      granted_first[class_code] = spare_one[class_code - 1][first_source];
+      granted_second[class_code] = (second_source == first_source) ? spare_two[class_code - 1][second_source]
+                                                                   : spare_one[class_code - 1][second_source];
+      reserved = 9'(offered[class_code]) + 9'(granting[class_code - 1]);
+      request_for_one[class_code] = granted_first[class_code] ? credit_for_one[class_code]
+                                                              : {1'b0, credit_free[class_code - 1]} > reserved;
+      request_for_two[class_code] = granted_second[class_code] ? credit_for_two[class_code]
+                                                               : {1'b0, credit_free[class_code - 1]} > reserved + 9'd1;
+    end
+  end
+
   // Eligibility behind the posted queue
   always_comb begin
     for (int class_code = 1; class_code < 3; class_code++) begin
@@ -398,9 +430,9 @@
       clear_second[class_code] = ~posted_waiting[0] | (posted_known[0] & second_before_posted[class_code]);
       clear_after[class_code] = ~posted_waiting[1] | (posted_known[1] & before_posted[class_code][1]);
 
-      first_ok[class_code] = head_valid[class_code][0] & credit_for_one[class_code] & clear_first[class_code];
-      second_ok[class_code] = head_valid[class_code][1] & credit_for_two[class_code] & clear_second[class_code];
-      after_ok[class_code] = head_valid[class_code][0] & credit_for_one[class_code] & clear_after[class_code];
+      first_ok[class_code] = head_valid[class_code][0] & request_for_one[class_code] & clear_first[class_code];
+      second_ok[class_code] = head_valid[class_code][1] & request_for_two[class_code] & clear_second[class_code];
+      after_ok[class_code] = head_valid[class_code][0] & request_for_one[class_code] & clear_after[class_code];
     end
   end
 
@@ -496,6 +528,17 @@
     // A second entry of the lane 0 class is that queue's entry 1
     lane_entry[0] = head_entry[lane_class[0]][0];
     lane_entry[1] = head_entry[lane_class[1]][lane_class[1] == lane_class[0]];
+
+    // Entries that take a credit no source holds
+    lane_ungranted[0] = (lane_class[0] == CLASS_NONPOSTED && !granted_first[CLASS_NONPOSTED])
+                        || (lane_class[0] == CLASS_COMPLETION && !granted_first[CLASS_COMPLETION]);
+    if (lane_class[1] == CLASS_POSTED) begin
+      lane_ungranted[1] = 1'b0;
+    end else if (lane_class[1] == lane_class[0]) begin
+      lane_ungranted[1] = !granted_second[lane_class[1]];
+    end else begin
+      lane_ungranted[1] = !granted_first[lane_class[1]];
+    end
   end
 
   // Last TLP loaded into the offer register
@@ -535,6 +578,7 @@
     if (offer_load) begin
       request_class <= lane_class;
       request_entry <= lane_entry;
+      request_ungranted <= lane_ungranted;
     end
   end
 
@@ -580,6 +624,9 @@
     .clock             (clock),
     .reset             (reset),
     .credit            ({credit_count[CLASS_COMPLETION], credit_count[CLASS_NONPOSTED]}),
+    .credit_returned   ({credit_returned[CLASS_COMPLETION], credit_returned[CLASS_NONPOSTED]}),
+    .offer_valid       (request_valid),
+    .offer_ungranted   (request_ungranted),
     .issue_valid       (issued),
     .issue_class       (request_class),
     .issue_source      ({request_entry[1].slot[4:2], request_entry[0].slot[4:2]}),
@@ -592,7 +639,11 @@
     .idle_cap_next     (idle_cap_next),
     .grant_nonposted   (grant_nonposted),
     .grant_completion  (grant_completion),
-    .grant_ack_mark    (grant_ack_mark)
+    .grant_ack_mark    (grant_ack_mark),
+    .spare_one         (spare_one),
+    .spare_two         (spare_two),
+    .credit_free       (credit_free),
+    .granting          (granting)
   );
 
 endmodule
diff -ruN a/tb/rx_deaggregator_tb.sv b/tb/rx_deaggregator_tb.sv
--- a/tb/rx_deaggregator_tb.sv
+++ b/tb/rx_deaggregator_tb.sv
@@ -1788,11 +1788,17 @@
         while (issued_by_class[arg] < target) @(negedge core_clk);
       end
       OP_CHECK_WAITING: begin
+        int ahead;
+        ahead = 0;
         for (int k = 0; k < frame_tlp_count(int'(value)); k++) begin
           int t;
           t = frame_first_tlp(int'(value)) + k;
-          if (tlp_class(t) == arg && tlp_state[t] == TLP_ISSUED)
+          if (tlp_class(t) != arg) continue;
+          if (ahead < int'(extra) && tlp_state[t] != TLP_ISSUED)
+            fail($sformatf("TLP %0d of frame %0d not issued, though it should have issued", t, value));
+          if (ahead >= int'(extra) && tlp_state[t] == TLP_ISSUED)
             fail($sformatf("TLP %0d of frame %0d issued, though it should still wait", t, value));
+          ahead++;
         end
       end
       OP_WAIT_ISSUED: wait_frame_issued(int'(value), arg[0]);
diff -ruN a/tests/cases/beyond_grant/beats.hex b/tests/cases/beyond_grant/beats.hex
--- a/tests/cases/beyond_grant/beats.hex
+++ b/tests/cases/beyond_grant/beats.hex
@@ -0,0 +1,7 @@
+// Generated by model/generate_cases.py for the run beyond_grant; do not edit
+0000000000000000000000000000000000000000ff106140347639e0699e317f86ac7bc5729fce14bb7cd907892120dd3b2de7de22f6cf67000000010800c1400000000000000000000000000000000000000000b6258a8400000000e600a90a672774f3e33e474af096dbb7c52ef7610536bc6c1e3ef5da17d625f882d10200
+000000000000000000000000cbcab0cbd61f326a25cac13e0000000301fc5b4200000000000000000000000000000000a9a8430f95bc11766a951cad378876e6b956629f35d856023f1ec635f482468898cb994f5d69bd8900000002080c2860704d5edcde4c8e2287fee8ecbc2bf626160b7d4107c64f5c605c8ab7c2290201
+bfcfb041f9f75e1036916ce9f6194bfc50fe0e25d60f72b3000000060a904c710000000000000000000000000000000055977cfd4b1a82e600000005016cf24d000000000000000000000000a411108254a51982319da7cb0000000401d45e4417f12d1b4b8a63d6acad0427d69b3b318bbac7a5ef9b39d69fae32ad83510400
+ccf0839a33dda844746dc69e1d2ec63232679894e2873419fddd0660d6d7cfe5a63a7d9b4e3a56a7e8fbdf2448e9a7866630276bab692a5f187c343bf4ff7c4db2039a255fee655399f4aa30cb3c693febc7c729075ca9ba315ac1072c6fac4c000000002d21dfa4e57c6f3c4e6a8985c5c154f7ca33737e18660554fe5669a6
+f920a6517f669b72b1633aec9b34000ab9a201fecc1bd851000000090544a760000000000000000000000000000000009cdb4e05fb40fcd30000000839c28e0a0000000000000000000000000000000000000000337bb24000000007f474500b7849cbcbfc2b18ffc8197fa8c3f7c36a7d608ac141378fbb064b08d9c3790401
+f2589748317d1d9ac9f6cd1134dda372e308fab19d2be271ec61bf630ccc05669d24f866dd7d1e009131d46e1ff6598621d436d10b8b206efe3e49bd2d15c3157222ba4948533a7f952b0414600c77a018c64da602dd1ef33cc8d5d159440be400000000000000000000000000000000000000000000000000000000d445a261
diff -ruN a/tests/cases/beyond_grant/frames.hex b/tests/cases/beyond_grant/frames.hex
--- a/tests/cases/beyond_grant/frames.hex
+++ b/tests/cases/beyond_grant/frames.hex
@@ -0,0 +1,5 @@
+// Generated by model/generate_cases.py for the run beyond_grant; do not edit
+00020000020000000000000100610200 // 0: source 1 sequence 0x0200 accepted
+00020001020000020000010100610201 // 1: source 1 sequence 0x0201 accepted
+00040000030000040000020200610400 // 2: source 1 sequence 0x0400 accepted
+00040001030000070000040200610401 // 3: source 1 sequence 0x0401 accepted
diff -ruN a/tests/cases/beyond_grant/script.hex b/tests/cases/beyond_grant/script.hex
--- a/tests/cases/beyond_grant/script.hex
+++ b/tests/cases/beyond_grant/script.hex
@@ -0,0 +1,106 @@
+// Generated by model/generate_cases.py for the run beyond_grant; do not edit
+00000000000000ff00000006 // crossbar holds 255 posted credits
+000000000000000600000106 // crossbar holds 6 non-posted credits
+000000000000000600000206 // crossbar holds 6 completion credits
+000000000000000000000005 // posted credits returned at once
+000000000000000000000105 // non-posted credits returned at once
+000000000000000000000205 // completion credits returned at once
+00000000000020200008000b // GRANT_CAPS 0x00002020
+00000000000000000000000e // count acknowledgements of source 0 from here
+000000000000010000000001 // open source 0 at base 0x0100
+00000000000000ff0000000f // an acknowledgement of 0x00ff from source 0 follows the mark
+00000000000000c800000009 // wait 200 cycles
+00ff0000000600000108000a // source 0 non-posted grant 6
+000000010000000600000021 // source 0 holds 6 unused non-posted grants
+000000000000000100000105 // non-posted credits held back
+ff000000060000000108000a // source 0 completion grant 6
+000000020000000600000021 // source 0 holds 6 unused completion grants
+000000000000000100000205 // completion credits held back
+00000000000000000000010e // count acknowledgements of source 1 from here
+000000000000020000000101 // open source 1 at base 0x0200
+00000000000001ff0000010f // an acknowledgement of 0x01ff from source 1 follows the mark
+000000000000006400000009 // wait 100 cycles
+00ff0000000000000118000a // source 1 non-posted grant 0
+ff000000000000000118000a // source 1 completion grant 0
+000000000000006400000004 // beats offered in 100% of cycles
+000000020000000000000003 // queue frames 0 to 1
+000000000000000000000007 // wait until every queued frame is sent
+000000000000000000000117 // wait until the posted TLPs of frame 0 are issued
+000000000000000100000117 // wait until the posted TLPs of frame 1 are issued
+000000000000004000000009 // wait 64 cycles
+000000000000000000000216 // the completion TLPs of frame 0 are not issued yet
+000000000000000100000116 // the non-posted TLPs of frame 1 are not issued yet
+ffff00000606ff010004000a // no credit taken while source 0 holds them all as grants
+000000010000000600000021 // source 0 holds 6 unused non-posted grants
+000000020000000600000021 // source 0 holds 6 unused completion grants
+000000000000000000000002 // close source 0
+00000000000000000000001a // wait until source 0 is empty
+000000000000000000000017 // wait until the TLPs of frame 0 are issued
+000000000000000100000017 // wait until the TLPs of frame 1 are issued
+ffff00000505ff010004000a // each waiting request took a credit that source 0 gave back
+000000000000000000000105 // non-posted credits returned at once
+000000000000000000000205 // completion credits returned at once
+000000000000000000000008 // wait until every accepted TLP is issued and acknowledged
+000000000000000000000014 // counters against the frames sent and TLPs seen
+ffffffff000000020200010a // accepted counter
+ffffffff000000000204010a // behind counter
+ffffffff000000000208010a // outside counter
+ffffffff00000000020c010a // duplicate counter
+ffffffff000000000210010a // error counter
+ffffffff000000000214010a // malformed counter
+ffffffff000000000218010a // overflow counter
+ffffffff00000004021c010a // tlps counter
+000000000000020100000112 // last acknowledgement of source 1 is 0x0201
+ffffffff000002020114000a // window base of source 1
+00000000000000000000001b // credits held equal the crossbar's capacity
+000000000000000000000013 // grants cover the free credits, at most 32 unused a source
+0000012c000000040000000c // core reset for 4 cycles, 300 ps after an edge
+00000000000005050008000b // GRANT_CAPS 0x00000505
+00000000000000000000000e // count acknowledgements of source 0 from here
+000000000000030000000001 // open source 0 at base 0x0300
+00000000000002ff0000000f // an acknowledgement of 0x02ff from source 0 follows the mark
+000000000000006400000009 // wait 100 cycles
+00000000000000000000010e // count acknowledgements of source 1 from here
+000000000000040000000101 // open source 1 at base 0x0400
+00000000000003ff0000010f // an acknowledgement of 0x03ff from source 1 follows the mark
+000000000000006400000009 // wait 100 cycles
+000000010000000500000021 // source 0 holds 5 unused non-posted grants
+000000020000000500000021 // source 0 holds 5 unused completion grants
+000000010000000100000121 // source 1 holds 1 unused non-posted grants
+000000020000000100000121 // source 1 holds 1 unused completion grants
+000000000000000100000105 // non-posted credits held back
+000000000000000100000205 // completion credits held back
+000000020000000200000003 // queue frames 2 to 3
+000000000000000000000007 // wait until every queued frame is sent
+000000000000000200000117 // wait until the posted TLPs of frame 2 are issued
+000000000000000300000117 // wait until the posted TLPs of frame 3 are issued
+000000000000004000000009 // wait 64 cycles
+000000010000000200000116 // the first non-posted TLP of frame 2 is issued and the rest wait
+000000010000000300000216 // the first completion TLP of frame 3 is issued and the rest wait
+ffff00000505ff010004000a // only the granted request of each class took a credit
+000000010000000500000021 // source 0 holds 5 unused non-posted grants
+000000020000000500000021 // source 0 holds 5 unused completion grants
+000000010000000000000121 // source 1 holds 0 unused non-posted grants
+000000020000000000000121 // source 1 holds 0 unused completion grants
+000000000000000000000002 // close source 0
+00000000000000000000001a // wait until source 0 is empty
+000000000000000200000017 // wait until the TLPs of frame 2 are issued
+000000000000000300000017 // wait until the TLPs of frame 3 are issued
+ffff00000404ff010004000a // each waiting request took a credit that source 0 gave back
+000000000000000000000105 // non-posted credits returned at once
+000000000000000000000205 // completion credits returned at once
+000000000000000000000008 // wait until every accepted TLP is issued and acknowledged
+000000000000000000000014 // counters against the frames sent and TLPs seen
+ffffffff000000020200010a // accepted counter
+ffffffff000000000204010a // behind counter
+ffffffff000000000208010a // outside counter
+ffffffff00000000020c010a // duplicate counter
+ffffffff000000000210010a // error counter
+ffffffff000000000214010a // malformed counter
+ffffffff000000000218010a // overflow counter
+ffffffff00000006021c010a // tlps counter
+000000000000040100000112 // last acknowledgement of source 1 is 0x0401
+ffffffff000004020114000a // window base of source 1
+00000000000000000000001b // credits held equal the crossbar's capacity
+000000000000000000000013 // grants cover the free credits, at most 32 unused a source
+000000000000000000000000 // end of run
diff -ruN a/tests/cases/beyond_grant/tlps.hex b/tests/cases/beyond_grant/tlps.hex
--- a/tests/cases/beyond_grant/tlps.hex
+++ b/tests/cases/beyond_grant/tlps.hex
@@ -0,0 +1,11 @@
+// Generated by model/generate_cases.py for the run beyond_grant; do not edit
+2604100000400000
+2408200000400001
+2408100100400020
+2504300100400021
+2504100200800000
+2504200200800001
+2408300200800002
+2604100300800020
+2604200300800021
+2408300300800022
