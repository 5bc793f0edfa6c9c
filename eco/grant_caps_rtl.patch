diff -ruN a/rtl/grant_allocator.sv b/rtl/grant_allocator.sv
--- a/rtl/grant_allocator.sv
+++ b/rtl/grant_allocator.sv
@@ -1,8 +1,11 @@
 // Grants of non-posted and completion credits to the sources. Each cycle and
 // class, one open source in rotating order that holds fewer unused grants
 // than its cap is granted one credit, if the credits held exceed the unused
-// grants of all sources. The cap is 32 while the source issues TLPs of the
-// class, and 4 once it has issued none for 1,024 cycles or was just opened.
+// grants of all sources. The cap is the active cap while the source issues
+// TLPs of the class, and the idle cap once it has issued none for 1,024
+// cycles or was just opened; both come from GRANT_CAPS. Whether a source is
+// below its cap is registered from the next unused count, state and caps, so
+// that the grant choice sees one registered bit.
 // A source's unused grants fall as its TLPs of the class issue, and return to
 // the pool when it is opened or closed and empty.
 module grant_allocator
@@ -24,13 +27,18 @@
   input  logic [SOURCES-1:0]       source_open,
   input  logic [SOURCES-1:0]       source_empty,
 
+  // Caps of unused grants, 0 to 32, in force and in the next cycle
+  input  logic [5:0]               active_cap,
+  input  logic [5:0]               idle_cap,
+  input  logic [5:0]               active_cap_next,
+  input  logic [5:0]               idle_cap_next,
+
   output logic [SOURCES-1:0][7:0]  grant_nonposted,
   output logic [SOURCES-1:0][7:0]  grant_completion,
   output logic [SOURCES-1:0]       grant_ack_mark
 );
 
   localparam int MOST_UNUSED = 32;
-  localparam int IDLE_UNUSED = 4;
   localparam int IDLE_CYCLES = 1024;
 
   logic [1:0][SOURCES-1:0][5:0]  unused;
@@ -41,6 +49,7 @@
   logic [1:0][SOURCES-1:0]       grant;
   logic [1:0][SOURCES-1:0][9:0]  quiet;
   logic [1:0][SOURCES-1:0]       idle;
+  logic [1:0][SOURCES-1:0]       below_cap;
   logic [SOURCES-1:0]            withdraw;
 
   assign withdraw = open_request | (~source_open & source_empty);
@@ -57,8 +66,7 @@
 
     always_comb begin
       for (int source = 0; source < SOURCES; source++) begin
-        eligible[source] = source_open[source]
-                           & (idle[pool][source] ? unused[pool][source] < 6'(IDLE_UNUSED) : unused[pool][source] < 6'(MOST_UNUSED));
+        eligible[source] = source_open[source] & below_cap[pool][source];
         after_last[source] = 3'(source) > last_source[pool];
       end
       ordered = (|(eligible & after_last)) ? (eligible & after_last) : eligible;
@@ -78,6 +86,7 @@
         last_source[pool] <= '0;
         quiet[pool] <= '1;
         idle[pool] <= '1;
+        below_cap[pool] <= '1;
       end else begin
         logic [8:0] total;
         total = '0;
@@ -99,6 +108,23 @@
           end
           total = total + 9'(unused[pool][source]);
 
+          // The cap of the next cycle's state against the next unused count,
+          // with the grant of this cycle chosen last
+          begin
+            logic       idle_next;
+            logic [5:0] cap_next;
+            idle_next = open_request[source]
+                        || (issued == 2'd0 && (idle[pool][source] || quiet[pool][source] == 10'(IDLE_CYCLES - 2)));
+            cap_next = idle_next ? idle_cap_next : active_cap_next;
+            if (withdraw[source]) begin
+              below_cap[pool][source] <= cap_next != 6'd0;
+            end else if (grant[pool][source]) begin
+              below_cap[pool][source] <= {1'b0, remaining} + 7'd1 < {1'b0, cap_next};
+            end else begin
+              below_cap[pool][source] <= remaining < cap_next;
+            end
+          end
+
           // Cycles since the last issue, saturating, with idle registered
           // beside it so that the decode stays off the grant path
           if (open_request[source]) begin
@@ -178,7 +204,11 @@
           assert (unused[pool][source] <= 6'(MOST_UNUSED));
           idle_after_quiet_window: assert (idle[pool][source] == (age[pool][source] >= 11'(IDLE_CYCLES)));
           idle_within_reserve: assert (!(grant[pool][source] && age[pool][source] >= 11'(IDLE_CYCLES)
-                                         && unused[pool][source] >= 6'(IDLE_UNUSED)));
+                                         && unused[pool][source] >= idle_cap));
+          below_cap_in_step: assert (below_cap[pool][source]
+                                     == (unused[pool][source] < (idle[pool][source] ? idle_cap : active_cap)));
+          active_within_cap: assert (!(grant[pool][source] && age[pool][source] < 11'(IDLE_CYCLES)
+                                       && unused[pool][source] >= active_cap));
         end
       end
     end
diff -ruN a/rtl/ordering_engine.sv b/rtl/ordering_engine.sv
--- a/rtl/ordering_engine.sv
+++ b/rtl/ordering_engine.sv
@@ -34,6 +34,10 @@
   output logic [SOURCES-1:0][7:0] grant_nonposted,
   output logic [SOURCES-1:0][7:0] grant_completion,
   output logic [SOURCES-1:0]      grant_ack_mark,
+  input  logic [5:0]              active_cap,
+  input  logic [5:0]              idle_cap,
+  input  logic [5:0]              active_cap_next,
+  input  logic [5:0]              idle_cap_next,
 
   // Up to two TLPs to the realigner, lane 0 the older; taken when ready
   output logic [1:0]       request_valid,
@@ -582,6 +586,10 @@
     .open_request      (open_request),
     .source_open       (source_open),
     .source_empty      (source_empty),
+    .active_cap        (active_cap),
+    .idle_cap          (idle_cap),
+    .active_cap_next   (active_cap_next),
+    .idle_cap_next     (idle_cap_next),
     .grant_nonposted   (grant_nonposted),
     .grant_completion  (grant_completion),
     .grant_ack_mark    (grant_ack_mark)
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -33,6 +33,12 @@
   input  logic                     credit_ready,
   input  logic [2:0][7:0]          credit_count,
 
+  // Grant caps in force, and in the next cycle
+  output logic [5:0]                active_cap,
+  output logic [5:0]                idle_cap,
+  output logic [5:0]                active_cap_next,
+  output logic [5:0]                idle_cap_next,
+
   // Counter events
   input  logic        count_accepted,
   input  logic        count_behind,
@@ -46,6 +52,7 @@
 
   localparam logic [31:0] IDENTITY = 32'h5258_4431;
   localparam int COUNTERS = 8;
+  localparam logic [5:0] MOST_CAP = 6'd32;
 
   logic        request_seen;
   logic        access;
@@ -55,6 +62,7 @@
 
   logic                      identity_hit;
   logic                      status_hit;
+  logic                      caps_hit;
   logic                      source_area;
   logic [2:0]                source;
   logic                      control_hit;
@@ -98,6 +106,7 @@
   // Address decode
   assign identity_hit = captured_address == 16'h0000;
   assign status_hit = captured_address == 16'h0004;
+  assign caps_hit = captured_address == 16'h0008;
   assign source_area = captured_address[15:7] == 9'h002;
   assign source = captured_address[6:4];
   assign control_hit = source_area && captured_address[3:0] == 4'h0;
@@ -122,6 +131,9 @@
     if (status_hit) begin
       read_value = {credit_count[2], credit_count[1], credit_count[0], 7'd0, credit_ready};
     end
+    if (caps_hit) begin
+      read_value = {18'd0, idle_cap, 2'd0, active_cap};
+    end
     if (control_hit) begin
       read_value = {31'd0, source_open[source]};
     end
@@ -144,6 +156,25 @@
     end
   end
 
+  // Grant caps. A field above 32 is stored as 32. The grant allocator also takes the next
+  // value, to register its cap comparisons a cycle ahead.
+  always_comb begin
+    active_cap_next = active_cap;
+    idle_cap_next = idle_cap;
+    if (reset) begin
+      active_cap_next = 6'd32;
+      idle_cap_next = 6'd4;
+    end else if (access && captured_write && caps_hit) begin
+      active_cap_next = (captured_data[7:0] > 8'(MOST_CAP)) ? MOST_CAP : captured_data[5:0];
+      idle_cap_next = (captured_data[15:8] > 8'(MOST_CAP)) ? MOST_CAP : captured_data[13:8];
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    active_cap <= active_cap_next;
+    idle_cap <= idle_cap_next;
+  end
+
   // Source control pulses. An open or a base write needs a closed and empty source.
   always_ff @(posedge clock) begin
     if (reset) begin
diff -ruN a/rtl/rx_deaggregator.sv b/rtl/rx_deaggregator.sv
--- a/rtl/rx_deaggregator.sv
+++ b/rtl/rx_deaggregator.sv
@@ -188,6 +188,10 @@
   logic [SOURCES-1:0][7:0]  grant_nonposted;
   logic [SOURCES-1:0][7:0]  grant_completion;
   logic [SOURCES-1:0]       grant_ack_mark;
+  logic [5:0]               active_cap;
+  logic [5:0]               idle_cap;
+  logic [5:0]               active_cap_next;
+  logic [5:0]               idle_cap_next;
 
   // Counter events
   logic       count_accepted;
@@ -344,6 +348,10 @@
     .grant_nonposted    (grant_nonposted),
     .grant_completion   (grant_completion),
     .grant_ack_mark     (grant_ack_mark),
+    .active_cap         (active_cap),
+    .idle_cap           (idle_cap),
+    .active_cap_next    (active_cap_next),
+    .idle_cap_next      (idle_cap_next),
     .request_valid      (request_valid),
     .request_class      (request_class),
     .request_entry      (request_entry),
@@ -413,6 +421,10 @@
     .grant_completion  (grant_completion),
     .credit_ready      (credit_ready),
     .credit_count      (credit_count),
+    .active_cap        (active_cap),
+    .idle_cap          (idle_cap),
+    .active_cap_next   (active_cap_next),
+    .idle_cap_next     (idle_cap_next),
     .count_accepted    (count_accepted),
     .count_behind      (count_behind),
     .count_outside     (count_outside),
