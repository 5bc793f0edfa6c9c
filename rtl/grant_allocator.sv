// Grants of non-posted and completion credits to the sources. Each cycle and
// class, one open source in rotating order that holds fewer unused grants
// than its cap is granted one credit, if the credits held exceed the unused
// grants of all sources. The cap is 32 while the source issues TLPs of the
// class, and 4 once it has issued none for 1,024 cycles or was just opened.
// A source's unused grants fall as its TLPs of the class issue, and return to
// the pool when it is opened or closed and empty.
module grant_allocator
  import rx_deaggregator_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,

  // Credit counters of the non-posted and completion classes
  input  logic [1:0][7:0]          credit,

  // TLPs taken by the realigner
  input  logic [1:0]               issue_valid,
  input  logic [1:0][1:0]          issue_class,
  input  logic [1:0][2:0]          issue_source,

  // Source state
  input  logic [SOURCES-1:0]       open_request,
  input  logic [SOURCES-1:0]       source_open,
  input  logic [SOURCES-1:0]       source_empty,

  output logic [SOURCES-1:0][7:0]  grant_nonposted,
  output logic [SOURCES-1:0][7:0]  grant_completion,
  output logic [SOURCES-1:0]       grant_ack_mark
);

  localparam int MOST_UNUSED = 32;
  localparam int IDLE_UNUSED = 4;
  localparam int IDLE_CYCLES = 1024;

  logic [1:0][SOURCES-1:0][5:0]  unused;
  logic [1:0][SOURCES-1:0][7:0]  cumulative;
  logic [1:0][8:0]               unused_total;
  logic [1:0]                    granted;
  logic [1:0][2:0]               last_source;
  logic [1:0][SOURCES-1:0]       grant;
  logic [1:0][SOURCES-1:0][9:0]  quiet;
  logic [1:0][SOURCES-1:0]       idle;
  logic [SOURCES-1:0]            withdraw;

  assign withdraw = open_request | (~source_open & source_empty);

  for (genvar pool = 0; pool < 2; pool++) begin : g_pool
    logic [SOURCES-1:0] eligible;
    logic [SOURCES-1:0] after_last;
    logic [SOURCES-1:0] ordered;
    logic               pool_holds;
    logic [2:0]         granted_source;

    // The total is a cycle old, so a grant in the last cycle is counted on top
    assign pool_holds = {1'b0, credit[pool]} > unused_total[pool] + 9'(granted[pool]);

    always_comb begin
      for (int source = 0; source < SOURCES; source++) begin
        eligible[source] = source_open[source]
                           & (idle[pool][source] ? unused[pool][source] < 6'(IDLE_UNUSED) : unused[pool][source] < 6'(MOST_UNUSED));
        after_last[source] = 3'(source) > last_source[pool];
      end
      ordered = (|(eligible & after_last)) ? (eligible & after_last) : eligible;
      grant[pool] = {SOURCES{pool_holds}} & ordered & ~(ordered - 8'd1);
      granted_source = '0;
      for (int source = 0; source < SOURCES; source++) begin
        granted_source = granted_source | ({3{grant[pool][source]}} & 3'(source));
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        unused[pool] <= '0;
        cumulative[pool] <= '0;
        unused_total[pool] <= '0;
        granted[pool] <= 1'b0;
        last_source[pool] <= '0;
        quiet[pool] <= '1;
        idle[pool] <= '1;
      end else begin
        logic [8:0] total;
        total = '0;
        for (int source = 0; source < SOURCES; source++) begin
          logic [1:0] issued;
          logic [5:0] remaining;
          issued = 2'(issue_valid[0] && issue_class[0] == 2'(pool + 1) && issue_source[0] == 3'(source))
                 + 2'(issue_valid[1] && issue_class[1] == 2'(pool + 1) && issue_source[1] == 3'(source));
          remaining = (unused[pool][source] > 6'(issued)) ? unused[pool][source] - 6'(issued) : '0;
          if (withdraw[source]) begin
            unused[pool][source] <= '0;
          end else begin
            unused[pool][source] <= remaining + 6'(grant[pool][source]);
          end
          if (open_request[source]) begin
            cumulative[pool][source] <= '0;
          end else begin
            cumulative[pool][source] <= cumulative[pool][source] + 8'(grant[pool][source]);
          end
          total = total + 9'(unused[pool][source]);

          // Cycles since the last issue, saturating, with idle registered
          // beside it so that the decode stays off the grant path
          if (open_request[source]) begin
            quiet[pool][source] <= '1;
            idle[pool][source] <= 1'b1;
          end else if (issued != 2'd0) begin
            quiet[pool][source] <= '0;
            idle[pool][source] <= 1'b0;
          end else if (!idle[pool][source]) begin
            quiet[pool][source] <= quiet[pool][source] + 10'd1;
            idle[pool][source] <= quiet[pool][source] == 10'(IDLE_CYCLES - 2);
          end
        end
        unused_total[pool] <= total;
        granted[pool] <= |grant[pool];
        if (|grant[pool]) begin
          last_source[pool] <= granted_source;
        end
      end
    end
  end

  assign grant_nonposted = cumulative[0];
  assign grant_completion = cumulative[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      grant_ack_mark <= '0;
    end else begin
      grant_ack_mark <= grant[0] | grant[1];
    end
  end

`ifndef SYNTHESIS
  // The checks are armed by the first reset, so that a random start state is
  // never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Cycles since each source last issued a TLP of each class, kept apart from
  // the design's own count; a fresh source counts as idle
  logic [1:0][SOURCES-1:0][10:0] age;

  always_ff @(posedge clock) begin
    for (int pool = 0; pool < 2; pool++) begin
      for (int source = 0; source < SOURCES; source++) begin
        logic issued;
        issued = (issue_valid[0] && issue_class[0] == 2'(pool + 1) && issue_source[0] == 3'(source))
               || (issue_valid[1] && issue_class[1] == 2'(pool + 1) && issue_source[1] == 3'(source));
        if (reset || open_request[source]) begin
          age[pool][source] <= 11'(IDLE_CYCLES);
        end else if (issued) begin
          age[pool][source] <= 11'd1;
        end else if (age[pool][source] < 11'(IDLE_CYCLES)) begin
          age[pool][source] <= age[pool][source] + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !reset) begin
      for (int pool = 0; pool < 2; pool++) begin
        logic [8:0] held;
        held = '0;
        for (int source = 0; source < SOURCES; source++) begin
          held = held + 9'(unused[pool][source]);
        end
        grant_within_pool: assert (!(|grant[pool]) || held < {1'b0, credit[pool]});
        grant_to_open_source: assert ((grant[pool] & ~source_open) == '0);
        for (int source = 0; source < SOURCES; source++) begin
          assert (unused[pool][source] <= 6'(MOST_UNUSED));
          idle_after_quiet_window: assert (idle[pool][source] == (age[pool][source] >= 11'(IDLE_CYCLES)));
          idle_within_reserve: assert (!(grant[pool][source] && age[pool][source] >= 11'(IDLE_CYCLES)
                                         && unused[pool][source] >= 6'(IDLE_UNUSED)));
        end
      end
    end
  end
`endif

endmodule
