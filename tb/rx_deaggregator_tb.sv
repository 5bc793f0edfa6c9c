// Self-checking testbench of rx_deaggregator, driven by the reference model's case files
`timescale 1ns / 1ps

module rx_deaggregator_tb #(
  parameter int STARTS_PER_BEAT = 4
);

  // Table sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_TLPS = 8192;
  localparam int MAX_STEPS = 512;
  localparam int QUEUE_DEPTH = 1024;
  localparam int SOURCES = 8;
  localparam int MAX_ERRORS = 20;

  // Allow eight unused grants above the limit when checking an acknowledgement, because the TLPs seen on the
  // issue bus trail the credits taken inside the block. The exact limit is checked once the block is idle.
  localparam int GRANT_LAG = 8;

  // A source that has issued no TLP of a class for IDLE_CYCLES is granted only up to IDLE_UNUSED. A TLP shows on
  // the issue bus up to ISSUE_LAG cycles after the block counts it, so a source is taken as surely active only
  // while its last TLP seen is that much younger than the window.
  localparam int MOST_UNUSED = 32;
  localparam int IDLE_UNUSED = 4;
  localparam int IDLE_CYCLES = 1024;
  localparam int ISSUE_LAG = 64;

  // Script operations, numbered as in model/generate_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_OPEN = 8'h01;
  localparam logic [7:0] OP_CLOSE = 8'h02;
  localparam logic [7:0] OP_QUEUE = 8'h03;
  localparam logic [7:0] OP_PACE = 8'h04;
  localparam logic [7:0] OP_CREDIT = 8'h05;
  localparam logic [7:0] OP_CAPACITY = 8'h06;
  localparam logic [7:0] OP_WAIT_SENT = 8'h07;
  localparam logic [7:0] OP_WAIT_DRAIN = 8'h08;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h09;
  localparam logic [7:0] OP_READ_CHECK = 8'h0A;
  localparam logic [7:0] OP_WRITE = 8'h0B;
  localparam logic [7:0] OP_CORE_RESET = 8'h0C;
  localparam logic [7:0] OP_TXF_RESET = 8'h0D;
  localparam logic [7:0] OP_MARK_ACKS = 8'h0E;
  localparam logic [7:0] OP_EXPECT_ACK = 8'h0F;
  localparam logic [7:0] OP_MEASURE_BEGIN = 8'h10;
  localparam logic [7:0] OP_MEASURE_END = 8'h11;
  localparam logic [7:0] OP_CHECK_ACK = 8'h12;
  localparam logic [7:0] OP_CHECK_GRANTS = 8'h13;
  localparam logic [7:0] OP_CHECK_COUNTERS = 8'h14;
  localparam logic [7:0] OP_WAIT_TLPS = 8'h15;
  localparam logic [7:0] OP_CHECK_WAITING = 8'h16;
  localparam logic [7:0] OP_WAIT_ISSUED = 8'h17;
  localparam logic [7:0] OP_RETRANSMIT = 8'h18;
  localparam logic [7:0] OP_CREDIT_PROBE = 8'h19;
  localparam logic [7:0] OP_WAIT_EMPTY = 8'h1A;
  localparam logic [7:0] OP_CHECK_STATUS = 8'h1B;
  localparam logic [7:0] OP_WAIT_RESENT = 8'h1C;
  localparam logic [7:0] OP_COUNTER_RACE = 8'h1D;
  localparam logic [7:0] OP_CHECK_RACE = 8'h1E;
  localparam logic [7:0] OP_WAIT_CLASS_ISSUED = 8'h1F;
  localparam logic [7:0] OP_REPORT = 8'h20;
  localparam logic [7:0] OP_CHECK_UNUSED = 8'h21;
  localparam logic [7:0] OP_RATE_BEGIN = 8'h22;
  localparam logic [7:0] OP_RATE_END = 8'h23;
  localparam logic [7:0] OP_TXF_PERIOD = 8'h24;

  localparam int POSTED = 0;
  localparam int NONPOSTED = 1;
  localparam int COMPLETION = 2;

  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_DELAYED = 2;

  localparam int ACCEPTED = 0;
  localparam int ERROR = 1;
  localparam int MALFORMED = 2;
  localparam int DUPLICATE = 3;
  localparam int BEHIND = 4;
  localparam int OUTSIDE = 5;

  localparam int FIRST_CYCLE_ACCESS = 1;
  localparam int REQUEST_DURING_RESET = 2;
  localparam int NO_OVERFLOW = 1;

  localparam logic [7:0] TLP_UNSENT = 0;
  localparam logic [7:0] TLP_PENDING = 1;
  localparam logic [7:0] TLP_ISSUED = 2;
  localparam logic [7:0] TLP_OPTIONAL = 3;
  localparam logic [7:0] TLP_FORBIDDEN = 4;

  localparam logic [15:0] REG_IDENTITY = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_SOURCE_CONTROL = 16'h0100;
  localparam logic [15:0] REG_SOURCE_BASE = 16'h0104;
  localparam logic [15:0] REG_SOURCE_STATUS = 16'h0108;
  localparam logic [15:0] REG_FRAMES_ACCEPTED = 16'h0200;
  localparam logic [31:0] IDENTITY = 32'h5258_4431;

  // Ports
  logic          core_clk = 1'b0;
  logic          core_reset_n = 1'b0;
  logic          txf_clk = 1'b0;
  logic          txf_reset_n = 1'b0;
  logic          frame_valid = 1'b0;
  logic          frame_first = 1'b0;
  logic          frame_last = 1'b0;
  logic          frame_error = 1'b0;
  logic [1023:0] frame_data = '0;
  logic          issue_valid;
  logic [1:0]    issue_start;
  logic [1:0]    issue_end;
  logic [3:0]    issue_class;
  logic [1023:0] issue_data;
  logic [1:0]    credit_posted = 2'd0;
  logic [1:0]    credit_nonposted = 2'd0;
  logic [1:0]    credit_completion = 2'd0;
  logic          credit_ready;
  logic          ack_valid;
  logic [2:0]    ack_source;
  logic [15:0]   ack_sequence;
  logic [7:0]    ack_nonposted_grant;
  logic [7:0]    ack_completion_grant;
  logic          reg_request = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_address = '0;
  logic [31:0]   reg_write_data = '0;
  logic          reg_acknowledge;
  logic [31:0]   reg_read_data;
  logic          scan_clk = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_enable = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  // Only the descriptor-rate script defines BENCH_STARTS_PER_BEAT. Every other build runs the design as it stands.
`ifdef BENCH_STARTS_PER_BEAT
  rx_deaggregator #(.STARTS_PER_BEAT(STARTS_PER_BEAT)) dut (
`else
  rx_deaggregator dut (
`endif
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .txf_clk              (txf_clk),
    .txf_reset_n          (txf_reset_n),
    .frame_valid          (frame_valid),
    .frame_first          (frame_first),
    .frame_last           (frame_last),
    .frame_error          (frame_error),
    .frame_data           (frame_data),
    .issue_valid          (issue_valid),
    .issue_start          (issue_start),
    .issue_end            (issue_end),
    .issue_class          (issue_class),
    .issue_data           (issue_data),
    .credit_posted        (credit_posted),
    .credit_nonposted     (credit_nonposted),
    .credit_completion    (credit_completion),
    .credit_ready         (credit_ready),
    .ack_valid            (ack_valid),
    .ack_source           (ack_source),
    .ack_sequence         (ack_sequence),
    .ack_nonposted_grant  (ack_nonposted_grant),
    .ack_completion_grant (ack_completion_grant),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_acknowledge      (reg_acknowledge),
    .reg_read_data        (reg_read_data),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Clocks
  real core_period_ns = 1.0;
  real txf_period_ns = 1.28;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #(txf_period_ns / 2.0) txf_clk = ~txf_clk;

  // Case tables
  logic [1023:0] beat_table [MAX_BEATS];
  logic [127:0]  frame_table [MAX_FRAMES];
  logic [63:0]   tlp_table [MAX_TLPS];
  logic [95:0]   script [MAX_STEPS];
  string         test_name = "workload";
  string         next_name;
  int            frame_total = 0;
  int            tlp_total = 0;

  function automatic int frame_sequence(int f);
    return int'(frame_table[f][15:0]);
  endfunction

  function automatic int frame_source(int f);
    return int'(frame_table[f][18:16]);
  endfunction

  function automatic int frame_verdict(int f);
    return int'(frame_table[f][26:24]);
  endfunction

  function automatic int frame_beats(int f);
    return int'(frame_table[f][39:32]);
  endfunction

  function automatic int frame_first_beat(int f);
    return int'(frame_table[f][63:40]);
  endfunction

  function automatic int frame_first_tlp(int f);
    return int'(frame_table[f][87:64]);
  endfunction

  function automatic int frame_tlp_count(int f);
    return int'(frame_table[f][95:88]);
  endfunction

  function automatic logic frame_deliverable(int f);
    return frame_table[f][22];
  endfunction

  function automatic logic [31:0] tlp_position(int t);
    return tlp_table[t][31:0];
  endfunction

  function automatic int tlp_frame(int t);
    return int'(tlp_table[t][43:32]);
  endfunction

  function automatic int tlp_first_unit(int t);
    return int'(tlp_table[t][49:44]);
  endfunction

  function automatic int tlp_units(int t);
    return int'(tlp_table[t][55:50]);
  endfunction

  function automatic int tlp_class(int t);
    return int'(tlp_table[t][57:56]);
  endfunction

  function automatic int tlp_source(int t);
    return int'(tlp_table[t][60:58]);
  endfunction

  function automatic logic [255:0] tlp_unit_data(int t, int k);
    int unit;
    unit = tlp_first_unit(t) + k;
    return beat_table[frame_first_beat(tlp_frame(t)) + unit / 4][256 * (unit % 4) +: 256];
  endfunction

  // Run state
  int unsigned cycle = 0;
  int unsigned txf_cycle = 0;
  int          errors = 0;
  int          step = 0;
  int unsigned step_deadline = 0;
  string       step_what = "start";
  logic        monitors_on = 1'b0;
  logic        allow_overflow = 1'b0;
  logic        trace_steps = 1'b0;
  logic [31:0] pace_random = 32'h1234_5678;
  logic [31:0] master_random = 32'h8765_4321;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Reset tracking
  int unsigned core_reset_fall = 0;
  int unsigned core_reset_fall_txf = 0;
  int unsigned core_reset_rise = 0;
  int unsigned txf_reset_fall_txf = 0;

  // TLP and frame tracking
  logic [7:0]  tlp_state [MAX_TLPS];
  logic        frame_sent [MAX_FRAMES];
  int          frame_remaining [MAX_FRAMES];
  logic [7:0]  frame_number [MAX_FRAMES][3];
  int          class_list [SOURCES][3][MAX_TLPS];
  int          class_head [SOURCES][3];
  int          class_tail [SOURCES][3];
  int          delivered_list [SOURCES][QUEUE_DEPTH];
  int          delivered_head [SOURCES];
  int          delivered_tail [SOURCES];
  logic [15:0] delivered_base [SOURCES];
  int          pending_by_class [3];
  int          issued_total = 0;
  int          issued_by_class [3];
  int          issued_count [SOURCES][3];
  int unsigned last_issue [SOURCES][3];
  logic        issued_since_open [SOURCES][3];
  int          frames_sent = 0;

  // Issue bus state
  int          active_tlp = -1;
  int          active_offset = 0;
  int          lanes_total = 0;
  int          beats_total = 0;

  // Sender state
  int          send_queue [SOURCES][QUEUE_DEPTH];
  int          send_head [SOURCES];
  int          send_tail [SOURCES];
  int          resend_frame [SOURCES];
  int          resend_count [SOURCES];
  logic        sender_open [SOURCES];
  logic [15:0] sender_base [SOURCES];
  logic [7:0]  sender_grant [SOURCES][3];
  logic [7:0]  next_number [SOURCES][3];
  int unsigned sender_progress [SOURCES];
  int          pace_percent = 100;
  logic        pace_junk = 1'b0;
  int          current_frame = -1;
  int          current_beat = 0;
  int          last_source = SOURCES - 1;
  int          forced_frame = -1;
  logic        sender_flush = 1'b0;
  logic        waiting_ready = 1'b0;
  int          first_cycle_frame = -1;
  int          retransmit_timeout = 0;
  int          retransmits = 0;

  // Counter tallies since the last core reset
  logic [31:0] tally_accepted = 0;
  logic [31:0] tally_behind = 0;
  logic [31:0] tally_outside = 0;
  logic [31:0] tally_duplicate = 0;
  logic [31:0] tally_error = 0;
  logic [31:0] tally_malformed = 0;
  logic [31:0] tally_overflow = 0;
  logic [31:0] tally_tlps = 0;
  logic        tally_tlps_known = 1'b1;

  // Crossbar state
  int          credit_capacity [3];
  int          credit_owed [3];
  int          credit_mode [3];
  int          credit_delay [3];
  int unsigned credit_due [3][1024];
  int          credit_due_head [3];
  int          credit_due_tail [3];
  int          credit_returned [3];
  int          credit_taken [3];
  logic        credit_probe_armed = 1'b0;
  logic        credit_probe = 1'b0;
  logic        credit_probe_low = 1'b0;
  logic        credit_reserve = 1'b0;
  logic        credit_release_reserve = 1'b0;

  // Acknowledgement side
  logic        ack_open [SOURCES];
  int unsigned ack_grace [SOURCES];
  logic [15:0] open_base [SOURCES];
  logic [15:0] acked_base [SOURCES];
  logic [7:0]  acked_grant [SOURCES][3];
  logic        ungranted [SOURCES][3];
  int          ack_count [SOURCES];
  int          mark_count [SOURCES];
  logic [15:0] marked_sequence [SOURCES][16];
  logic        resend_pending [SOURCES];
  logic        claim_open [SOURCES];
  logic [15:0] claim_base [SOURCES];
  int unsigned claim_deadline [SOURCES];
  int          acks_total = 0;

  // Register port master state
  logic        previous_acknowledge = 1'b0;
  logic [31:0] previous_read_data = '0;
  int          race_before = 0;
  int          race_after = 0;
  logic [31:0] race_value = 0;

  // Measurement
  int unsigned measure_cycle = 0;
  int          measure_lanes = 0;
  int          measure_beats = 0;
  string       lane_names [9] = '{"beat_rate_pct", "single_source_beat_rate_pct", "one_beat_lane_pct",
                                  "three_beat_lane_pct", "mixed_lane_pct", "four_starts_lane_pct",
                                  "paired_classes_lane_pct", "posted_stream_lane_pct", "one_unit_lane_pct"};
  string       input_names [9] = '{"workload_input_pct", "single_source_input_pct", "one_beat_input_pct",
                                   "three_beat_input_pct", "mixed_input_pct", "four_starts_input_pct",
                                   "paired_classes_input_pct", "posted_stream_input_pct", "one_unit_input_pct"};
  string       report_names [1] = '{"frames_overflow"};
  string       rate_names [1] = '{"busy_source_read_rate"};
  int unsigned rate_cycle = 0;
  int          rate_issued = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d, step %0d (%s): %s", $realtime, cycle, step, step_what, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d frames sent, %0d TLPs issued, %0d acknowledgements, %0d errors",
             test_name, cycle, frames_sent, issued_total, acks_total, errors);
    if (retransmit_timeout != 0) $display("retransmissions %0d", retransmits);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "run %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic clear_source(int s);
    for (int c = 0; c < 3; c++) begin
      class_head[s][c] = 0;
      class_tail[s][c] = 0;
      issued_count[s][c] = 0;
      issued_since_open[s][c] = 1'b0;
      last_issue[s][c] = 0;
      sender_grant[s][c] = 0;
      next_number[s][c] = 0;
      acked_grant[s][c] = 0;
      ungranted[s][c] = 1'b0;
    end
    delivered_head[s] = 0;
    delivered_tail[s] = 0;
    send_head[s] = 0;
    send_tail[s] = 0;
    resend_count[s] = 0;
    sender_open[s] = 1'b0;
    ack_open[s] = 1'b0;
    resend_pending[s] = 1'b0;
    claim_open[s] = 1'b0;
  endtask

  task automatic initialise();
    for (int t = 0; t < MAX_TLPS; t++) tlp_state[t] = TLP_FORBIDDEN;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_sent[f] = 1'b0;
      frame_remaining[f] = 0;
      for (int c = 0; c < 3; c++) frame_number[f][c] = 0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      clear_source(s);
      ack_grace[s] = 0;
      open_base[s] = 0;
      acked_base[s] = 0;
      delivered_base[s] = 0;
      sender_base[s] = 0;
      sender_progress[s] = 0;
      ack_count[s] = 0;
      mark_count[s] = 0;
      for (int k = 0; k < 16; k++) marked_sequence[s][k] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      pending_by_class[c] = 0;
      issued_by_class[c] = 0;
      credit_capacity[c] = 0;
      credit_owed[c] = 0;
      credit_mode[c] = CREDIT_HOLD;
      credit_delay[c] = 0;
      credit_due_head[c] = 0;
      credit_due_tail[c] = 0;
      credit_returned[c] = 0;
      credit_taken[c] = 0;
    end
  endtask

  task automatic load_case();
    int seed;
    void'($value$plusargs("test=%s", test_name));
    allow_overflow = $test$plusargs("allow_overflow");
    trace_steps = $test$plusargs("trace_steps");
    if ($value$plusargs("seed=%d", seed)) begin
      pace_random ^= 32'(seed) * 32'h9E37_79B9;
      master_random ^= 32'(seed) * 32'h85EB_CA6B;
    end
    read_case(test_name);
  endtask

  task automatic read_case(string name);
    string folder;
    folder = {"tests/cases/", name};
    for (int k = 0; k < MAX_FRAMES; k++) frame_table[k] = '0;
    for (int k = 0; k < MAX_STEPS; k++) script[k] = '0;
    $readmemh({folder, "/beats.hex"}, beat_table);
    $readmemh({folder, "/frames.hex"}, frame_table);
    $readmemh({folder, "/tlps.hex"}, tlp_table);
    $readmemh({folder, "/script.hex"}, script);
    frame_total = 0;
    tlp_total = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (frame_beats(f) != 0) begin
        frame_total = f + 1;
        if (frame_first_tlp(f) + frame_tlp_count(f) > tlp_total) tlp_total = frame_first_tlp(f) + frame_tlp_count(f);
      end
    end
    if (frame_total == 0 && script[0][7:0] == OP_END) fail({"no case in ", folder});
    for (int t = 0; t < tlp_total; t++) tlp_state[t] = tlp_table[t][61] ? TLP_UNSENT : TLP_FORBIDDEN;
    $display("run %s: %0d frames, %0d TLPs", name, frame_total, tlp_total);
  endtask

  // Ordering and delivery bookkeeping

  task automatic mark_frame_sent(int f);
    int s;
    int first;
    s = frame_source(f);
    frames_sent++;
    if (frame_sent[f] || !frame_deliverable(f)) return;
    frame_sent[f] = 1'b1;
    first = frame_first_tlp(f);
    frame_remaining[f] = frame_tlp_count(f);
    for (int k = 0; k < frame_tlp_count(f); k++) begin
      int t;
      int c;
      t = first + k;
      c = tlp_class(t);
      if (tlp_state[t] == TLP_UNSENT) begin
        tlp_state[t] = TLP_PENDING;
        class_list[s][c][class_tail[s][c]] = t;
        class_tail[s][c]++;
        pending_by_class[c]++;
      end
    end
    delivered_list[s][delivered_tail[s] % QUEUE_DEPTH] = f;
    delivered_tail[s]++;
  endtask

  task automatic make_optional(int s, logic all_sources);
    for (int t = 0; t < tlp_total; t++) begin
      if (tlp_state[t] == TLP_PENDING && (all_sources || tlp_source(t) == s)) begin
        tlp_state[t] = TLP_OPTIONAL;
        pending_by_class[tlp_class(t)]--;
      end
    end
  endtask

  task automatic forbid_optional(int s, logic all_sources);
    for (int t = 0; t < tlp_total; t++) begin
      if (tlp_state[t] == TLP_OPTIONAL && (all_sources || tlp_source(t) == s)) tlp_state[t] = TLP_FORBIDDEN;
    end
  endtask

  function automatic int first_pending(int s, int c);
    for (int k = class_head[s][c]; k < class_tail[s][c]; k++) begin
      if (tlp_state[class_list[s][c][k]] == TLP_PENDING) return class_list[s][c][k];
    end
    return -1;
  endfunction

  task automatic advance_delivered(int s);
    while (delivered_head[s] < delivered_tail[s]
           && frame_remaining[delivered_list[s][delivered_head[s] % QUEUE_DEPTH]] == 0) begin
      delivered_base[s] = 16'(frame_sequence(delivered_list[s][delivered_head[s] % QUEUE_DEPTH]) + 1);
      delivered_head[s]++;
    end
  endtask

  task automatic start_tlp(int lane, int t);
    int s;
    int c;
    int head;
    int posted_head;
    if (t < 0 || t >= tlp_total) begin
      fail($sformatf("lane %0d starts a TLP with identifier %0d, which no frame holds", lane, t));
      return;
    end
    s = tlp_source(t);
    c = tlp_class(t);
    case (tlp_state[t])
      TLP_ISSUED: fail($sformatf("TLP %0d (source %0d, frame %0d) issued twice", t, s, tlp_frame(t)));
      TLP_UNSENT: fail($sformatf("TLP %0d (source %0d, frame %0d) issued before any good copy of its frame was sent",
                                 t, s, tlp_frame(t)));
      TLP_FORBIDDEN: fail($sformatf("TLP %0d (source %0d, frame %0d) belongs to a dropped, discarded or reset frame",
                                    t, s, tlp_frame(t)));
      default: ;
    endcase
    if (int'(issue_class[2 * lane +: 2]) != c)
      fail($sformatf("lane %0d class %0d, but TLP %0d is of class %0d", lane, issue_class[2 * lane +: 2], t, c));
    if (credit_taken[c] + 1 > credit_returned[c])
      fail($sformatf("TLP %0d of class %0d issued with no credit (%0d returned, %0d taken before it)",
                     t, c, credit_returned[c], credit_taken[c]));
    credit_taken[c]++;
    if (tlp_state[t] == TLP_PENDING) begin
      head = first_pending(s, c);
      if (head != t)
        fail($sformatf("TLP %0d of source %0d class %0d issued ahead of TLP %0d of the same class", t, s, c, head));
      posted_head = first_pending(s, POSTED);
      if (posted_head >= 0 && posted_head != t && tlp_position(posted_head) < tlp_position(t))
        fail($sformatf("TLP %0d of source %0d passed the earlier posted TLP %0d", t, s, posted_head));
      pending_by_class[c]--;
    end
    if (tlp_state[t] == TLP_PENDING || tlp_state[t] == TLP_OPTIONAL) begin
      tlp_state[t] = TLP_ISSUED;
      frame_remaining[tlp_frame(t)]--;
      advance_delivered(s);
    end
    issued_total++;
    issued_by_class[c]++;
    issued_count[s][c]++;
    last_issue[s][c] = cycle;
    issued_since_open[s][c] = 1'b1;
    tally_tlps++;
    crossbar_consume(c);
    active_tlp = t;
    active_offset = 0;
  endtask

  task automatic check_lane(int lane);
    int t;
    int remaining;
    logic ends;
    t = active_tlp;
    remaining = tlp_units(t) - active_offset;
    ends = remaining <= 2;
    if (issue_data[512 * lane +: 256] !== tlp_unit_data(t, active_offset))
      fail($sformatf("lane %0d: unit %0d of TLP %0d differs from the frame", lane, active_offset, t));
    if (remaining >= 2 && issue_data[512 * lane + 256 +: 256] !== tlp_unit_data(t, active_offset + 1))
      fail($sformatf("lane %0d: unit %0d of TLP %0d differs from the frame", lane, active_offset + 1, t));
    if (issue_end[lane] !== ends)
      fail($sformatf("lane %0d: end is %b for TLP %0d with %0d of %0d units left", lane, issue_end[lane], t,
                     remaining, tlp_units(t)));
    if (int'(issue_class[2 * lane +: 2]) != tlp_class(t))
      fail($sformatf("lane %0d: class %0d while TLP %0d of class %0d continues", lane, issue_class[2 * lane +: 2],
                     t, tlp_class(t)));
    active_offset += 2;
    lanes_total++;
    if (ends) active_tlp = -1;
  endtask

  task automatic monitor_issue();
    logic carried;
    if ($isunknown({issue_valid, credit_ready, reg_acknowledge})) begin
      fail("issue_valid, credit_ready or reg_acknowledge is unknown");
      return;
    end
    if (!issue_valid) begin
      if (issue_start != 0 || issue_end != 0 || issue_class != 0 || issue_data != '0)
        fail($sformatf("issue outputs not zero while issue_valid is low: start %b, end %b, class %b, data %s (%s)",
                       issue_start, issue_end, issue_class, issue_data == '0 ? "zero" : "not zero",
                       core_reset_n ? $sformatf("core reset ended at cycle %0d", core_reset_rise)
                                    : $sformatf("core reset since cycle %0d", core_reset_fall)));
      return;
    end
    carried = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (active_tlp >= 0) begin
        if (issue_start[lane]) begin
          fail($sformatf("lane %0d starts a TLP while TLP %0d has not ended", lane, active_tlp));
          active_tlp = -1;
        end else begin
          check_lane(lane);
          carried = 1'b1;
          continue;
        end
      end
      if (issue_start[lane]) begin
        start_tlp(lane, int'(issue_data[512 * lane + 32 +: 32]));
        if (active_tlp >= 0) check_lane(lane);
        carried = 1'b1;
      end else if (issue_end[lane]) begin
        fail($sformatf("lane %0d ends a TLP but carries none", lane));
      end
    end
    if (!carried) fail("issue_valid high on a beat that carries no lane of a TLP");
  endtask

  // Outputs around a core reset
  task automatic monitor_reset_quiet();
    if (!core_reset_n && cycle >= core_reset_fall + 4) begin
      if (issue_valid !== 1'b0 || credit_ready !== 1'b0 || reg_acknowledge !== 1'b0)
        fail("issue_valid, credit_ready or reg_acknowledge high during the core reset");
    end
    if (core_reset_n && cycle < core_reset_rise + 2 && credit_ready === 1'b1)
      fail("credit_ready high before the core reset could have ended");
  endtask

  // Let an acknowledgement lead its frame's last TLP by up to eight cycles, because the realigner frees a slot
  // when it reads the last row, before the TLP leaves the issue registers.
  task automatic monitor_claims();
    for (int s = 0; s < SOURCES; s++) begin
      if (!claim_open[s]) continue;
      if (16'(claim_base[s] - open_base[s]) <= 16'(delivered_base[s] - open_base[s])) begin
        claim_open[s] = 1'b0;
      end else if (cycle > claim_deadline[s]) begin
        fail($sformatf("acknowledgement %04x of source %0d, but its TLPs were not issued (delivered up to %04x)",
                       claim_base[s] - 16'd1, s, delivered_base[s] - 16'd1));
        claim_open[s] = 1'b0;
      end
    end
  endtask

  task automatic monitor_register_port();
    if (reg_acknowledge === 1'b1 && !previous_acknowledge && !reg_request)
      fail("reg_acknowledge rose with no request");
    if (reg_acknowledge === 1'b0 && previous_acknowledge && reg_request)
      fail("reg_acknowledge fell while the request was still high");
    if (reg_acknowledge === 1'b1 && previous_acknowledge && reg_read_data !== previous_read_data)
      fail("reg_read_data changed while reg_acknowledge was high");
    previous_acknowledge = reg_acknowledge === 1'b1;
    previous_read_data = reg_read_data;
  endtask

  // Crossbar

  task automatic crossbar_consume(int c);
    if (credit_mode[c] == CREDIT_DELAYED && credit_delay[c] > 0) begin
      credit_due[c][credit_due_tail[c] % 1024] = cycle + credit_delay[c];
      credit_due_tail[c]++;
    end else begin
      credit_owed[c]++;
    end
  endtask

  task automatic crossbar_reset();
    for (int c = 0; c < 3; c++) begin
      credit_owed[c] = credit_capacity[c];
      credit_due_head[c] = 0;
      credit_due_tail[c] = 0;
      credit_returned[c] = 0;
      credit_taken[c] = 0;
    end
  endtask

  task automatic crossbar_step();
    int give [3];
    for (int c = 0; c < 3; c++) begin
      give[c] = 0;
      while (credit_due_head[c] < credit_due_tail[c] && credit_due[c][credit_due_head[c] % 1024] <= cycle) begin
        credit_due_head[c]++;
        credit_owed[c]++;
      end
      if (credit_probe && credit_ready !== 1'b1) begin
        give[c] = 3;
      end else if (credit_probe && !credit_probe_low) begin
        give[c] = 0;
      end else if (credit_probe) begin
        give[c] = 3 - c;
        credit_owed[c] -= give[c];
        credit_returned[c] += give[c];
      end else if (credit_ready === 1'b1 && credit_mode[c] != CREDIT_HOLD) begin
        give[c] = credit_owed[c] < 3 ? credit_owed[c] : 3;
        if (credit_reserve && !credit_release_reserve && give[c] == credit_owed[c] && give[c] > 0) give[c]--;
        credit_owed[c] -= give[c];
        credit_returned[c] += give[c];
      end
    end
    if (credit_probe && credit_ready === 1'b1 && credit_probe_low) credit_probe = 1'b0;
    if (credit_probe) credit_probe_low = credit_ready !== 1'b1;
    if (credit_release_reserve) begin
      credit_reserve = 1'b0;
      credit_release_reserve = 1'b0;
    end
    credit_posted = 2'(give[POSTED]);
    credit_nonposted = 2'(give[NONPOSTED]);
    credit_completion = 2'(give[COMPLETION]);
  endtask

  // Sender

  function automatic logic grants_allow(int f);
    int s;
    int need [3];
    s = frame_source(f);
    if (frame_table[f][21]) return 1'b1;
    for (int c = 0; c < 3; c++) need[c] = 0;
    for (int k = 0; k < frame_tlp_count(f); k++) need[tlp_class(frame_first_tlp(f) + k)]++;
    for (int c = NONPOSTED; c <= COMPLETION; c++) begin
      logic [7:0] top;
      if (need[c] == 0) continue;
      top = (frame_sent[f] ? frame_number[f][c] : next_number[s][c]) + 8'(need[c]);
      if (8'(sender_grant[s][c] - top) >= 8'd128) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic may_send(int f);
    int s;
    s = frame_source(f);
    if (!frame_table[f][20]) begin
      if (!sender_open[s]) return 1'b0;
      if (16'(frame_sequence(f) - sender_base[s]) >= 16'd4) return 1'b0;
    end
    return grants_allow(f);
  endfunction

  task automatic number_frame(int f);
    int s;
    int need [3];
    s = frame_source(f);
    if (frame_sent[f] || frame_table[f][21] || !frame_deliverable(f)) return;
    for (int c = 0; c < 3; c++) need[c] = 0;
    for (int k = 0; k < frame_tlp_count(f); k++) need[tlp_class(frame_first_tlp(f) + k)]++;
    for (int c = 0; c < 3; c++) begin
      frame_number[f][c] = next_number[s][c];
      next_number[s][c] += 8'(need[c]);
    end
  endtask

  task automatic count_verdict(int f);
    if (retransmits != 0 && frame_sent[f]) return;
    case (frame_verdict(f))
      ACCEPTED: tally_accepted++;
      ERROR: begin tally_accepted++; tally_error++; end
      MALFORMED: begin tally_accepted++; tally_malformed++; end
      DUPLICATE: tally_duplicate++;
      BEHIND: tally_behind++;
      OUTSIDE: tally_outside++;
      default: ;
    endcase
  endtask

  task automatic begin_frame(int f);
    int s;
    s = frame_source(f);
    current_frame = f;
    current_beat = 0;
    number_frame(f);
    count_verdict(f);
    if (frame_deliverable(f) && frame_table[f][21]) begin
      for (int k = 0; k < frame_tlp_count(f); k++)
        if (tlp_class(frame_first_tlp(f) + k) != POSTED) ungranted[s][tlp_class(frame_first_tlp(f) + k)] = 1'b1;
    end
    mark_frame_sent(f);
  endtask

  function automatic int pick_frame();
    for (int k = 1; k <= SOURCES; k++) begin
      int s;
      s = (last_source + k) % SOURCES;
      if (resend_count[s] != 0) begin
        last_source = s;
        return resend_frame[s];
      end
      if (send_head[s] != send_tail[s] && may_send(send_queue[s][send_head[s] % QUEUE_DEPTH])) begin
        last_source = s;
        return send_queue[s][send_head[s] % QUEUE_DEPTH];
      end
    end
    return -1;
  endfunction

  task automatic pop_frame(int f);
    int s;
    s = frame_source(f);
    if (resend_count[s] != 0 && resend_frame[s] == f) begin
      resend_count[s] = 0;
    end else begin
      send_head[s]++;
    end
  endtask

  task automatic schedule_retransmits();
    for (int s = 0; s < SOURCES; s++) begin
      if (!sender_open[s] || resend_count[s] != 0 || cycle - sender_progress[s] < retransmit_timeout) continue;
      for (int k = delivered_head[s]; k < delivered_tail[s] && resend_count[s] == 0; k++) begin
        int f;
        f = delivered_list[s][k % QUEUE_DEPTH];
        if (frame_remaining[f] != 0 && 16'(frame_sequence(f) - sender_base[s]) < 16'd4) begin
          resend_frame[s] = f;
          resend_count[s] = 1;
        end
      end
      if (resend_count[s] != 0) retransmits++;
      sender_progress[s] = cycle;
    end
  endtask

  task automatic drive_idle();
    frame_valid = 1'b0;
    if (pace_junk) begin
      logic [31:0] noise;
      noise = next_random(pace_random);
      frame_first = noise[0];
      frame_last = noise[1];
      frame_error = noise[2];
      for (int k = 0; k < 32; k++) frame_data[32 * k +: 32] = next_random(pace_random);
    end else begin
      frame_first = 1'b0;
      frame_last = 1'b0;
      frame_error = 1'b0;
      frame_data = '0;
    end
  endtask

  task automatic sender_step();
    logic offer;
    if (sender_flush) begin
      current_frame = -1;
      forced_frame = -1;
      for (int s = 0; s < SOURCES; s++) begin
        send_head[s] = 0;
        send_tail[s] = 0;
        resend_count[s] = 0;
      end
      sender_flush = 1'b0;
      drive_idle();
      return;
    end
    if (waiting_ready) begin
      if (credit_ready !== 1'b1) begin
        drive_idle();
        return;
      end
      waiting_ready = 1'b0;
      tally_accepted = 0;
      tally_behind = 0;
      tally_outside = 0;
      tally_duplicate = 0;
      tally_error = 0;
      tally_malformed = 0;
      tally_overflow = 0;
      tally_tlps = 0;
      tally_tlps_known = 1'b1;
      if (first_cycle_frame >= 0) forced_frame = first_cycle_frame;
      first_cycle_frame = -1;
    end
    if (retransmit_timeout != 0) schedule_retransmits();
    offer = pace_percent >= 100 || (next_random(pace_random) % 100) < pace_percent;
    if (current_frame < 0 && forced_frame >= 0) begin
      begin_frame(forced_frame);
      forced_frame = -1;
      offer = 1'b1;
    end
    if (current_frame < 0 && offer) begin
      int f;
      f = pick_frame();
      if (f >= 0) begin
        pop_frame(f);
        begin_frame(f);
      end
    end
    if (current_frame < 0 || !offer) begin
      drive_idle();
      return;
    end
    frame_valid = 1'b1;
    frame_first = current_beat == 0;
    frame_last = current_beat == frame_beats(current_frame) - 1;
    frame_error = frame_last ? frame_table[current_frame][19]
                             : frame_table[current_frame][23] && next_random(pace_random) % 2 == 0;
    frame_data = beat_table[frame_first_beat(current_frame) + current_beat];
    beats_total++;
    current_beat++;
    if (frame_last) current_frame = -1;
  endtask

  // Core clock: outputs sampled, then inputs driven
  always @(negedge core_clk) begin
    cycle++;
    if (monitors_on) begin
      monitor_issue();
      monitor_claims();
      monitor_reset_quiet();
      monitor_register_port();
    end
    crossbar_step();
    sender_step();
    if (monitors_on && step_deadline != 0 && cycle > step_deadline) begin
      fail($sformatf("watchdog: step %0d stalled (%s)", step, step_what));
      report_state();
      finish_run();
    end
  end

  task automatic report_state();
    for (int s = 0; s < SOURCES; s++) begin
      $display("  source %0d: open %b, queued %0d, window %04x, delivered to %04x, acknowledged %04x, grants %0d/%0d",
               s, sender_open[s], send_tail[s] - send_head[s], sender_base[s], delivered_base[s], acked_base[s],
               sender_grant[s][NONPOSTED], sender_grant[s][COMPLETION]);
    end
    $display("  pending TLPs by class %0d %0d %0d; credits returned %0d %0d %0d, taken %0d %0d %0d",
             pending_by_class[0], pending_by_class[1], pending_by_class[2], credit_returned[0], credit_returned[1],
             credit_returned[2], credit_taken[0], credit_taken[1], credit_taken[2]);
  endtask

  // Acknowledgements
  task automatic check_ack(int s, logic [15:0] sequence_number, logic [7:0] grant_nonposted,
                           logic [7:0] grant_completion);
    logic [15:0] base;
    logic [7:0]  grant [3];
    base = sequence_number + 16'd1;
    grant[NONPOSTED] = grant_nonposted;
    grant[COMPLETION] = grant_completion;
    acks_total++;
    if (!ack_open[s]) begin
      if (txf_cycle > ack_grace[s]) fail($sformatf("acknowledgement %04x from source %0d, which is closed",
                                                    sequence_number, s));
      return;
    end
    if (16'(base - acked_base[s]) >= 16'h8000)
      fail($sformatf("acknowledgement of source %0d went back from %04x to %04x", s, acked_base[s] - 16'd1,
                     sequence_number));
    if (16'(base - open_base[s]) > 16'(delivered_base[s] - open_base[s])) begin
      if (!claim_open[s]) claim_deadline[s] = cycle + 8;
      claim_open[s] = 1'b1;
      claim_base[s] = base;
    end
    for (int c = NONPOSTED; c <= COMPLETION; c++) begin
      logic [7:0] unused;
      if (8'(grant[c] - acked_grant[s][c]) >= 8'd128)
        fail($sformatf("class %0d grant of source %0d went back from %0d to %0d", c, s, acked_grant[s][c], grant[c]));
      unused = grant[c] - 8'(issued_count[s][c]);
      if (!ungranted[s][c] && unused >= 8'd128)
        fail($sformatf("source %0d issued %0d TLPs of class %0d against a grant of %0d", s, issued_count[s][c], c,
                       grant[c]));
      if (!ungranted[s][c] && unused < 8'd128 && unused > 8'd32 + GRANT_LAG)
        fail($sformatf("source %0d holds %0d unused grants of class %0d", s, unused, c));
      acked_grant[s][c] = grant[c];
    end
    acked_base[s] = base;
    if (ack_count[s] - mark_count[s] < 16 && ack_count[s] >= mark_count[s])
      marked_sequence[s][ack_count[s] - mark_count[s]] = sequence_number;
    ack_count[s]++;
    resend_pending[s] = 1'b0;
    if (16'(base - sender_base[s]) != 0 && 16'(base - sender_base[s]) < 16'h8000) sender_progress[s] = cycle;
    sender_base[s] = base;
    sender_grant[s][NONPOSTED] = grant[NONPOSTED];
    sender_grant[s][COMPLETION] = grant[COMPLETION];
  endtask

  always @(negedge txf_clk) begin
    txf_cycle++;
    if (monitors_on) begin
      if ($isunknown(ack_valid)) begin
        fail("ack_valid is unknown");
      end else if ((!core_reset_n && txf_cycle >= core_reset_fall_txf + 4)
                   || (!txf_reset_n && txf_cycle >= txf_reset_fall_txf + 4)) begin
        if (ack_valid) fail($sformatf("acknowledgement of source %0d during a reset", ack_source));
      end else if (ack_valid) begin
        if ($isunknown({ack_source, ack_sequence, ack_nonposted_grant, ack_completion_grant}))
          fail("acknowledgement with unknown bits");
        else
          check_ack(int'(ack_source), ack_sequence, ack_nonposted_grant, ack_completion_grant);
      end
    end
  end

  // Register port master

  task automatic raise_request(logic write, logic [15:0] address, logic [31:0] data);
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    reg_request = 1'b1;
  endtask

  task automatic complete_request(output logic [31:0] value);
    int waited;
    waited = 0;
    value = '0;
    while (reg_acknowledge !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_acknowledge for an access to %04x", reg_address));
        reg_request = 1'b0;
        return;
      end
    end
    value = reg_read_data;
    #(core_period_ns * real'(next_random(master_random) % 90 + 5) / 100.0);
    reg_request = 1'b0;
    waited = 0;
    while (reg_acknowledge !== 1'b0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_acknowledge stayed high after an access to %04x", reg_address));
        return;
      end
    end
  endtask

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
    @(negedge core_clk);
    #(core_period_ns * real'(next_random(master_random) % 90 + 5) / 100.0);
    raise_request(write, address, data);
    complete_request(value);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
    case (address)
      16'h0200: tally_accepted = data;
      16'h0204: tally_behind = data;
      16'h0208: tally_outside = data;
      16'h020C: tally_duplicate = data;
      16'h0210: tally_error = data;
      16'h0214: tally_malformed = data;
      16'h0218: tally_overflow = data;
      16'h021C: begin tally_tlps = data; tally_tlps_known = 1'b1; end
      default: ;
    endcase
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %04x reads %08x, expected %08x under mask %08x", what, address, value, expected,
                     mask));
  endtask

  // Script steps

  task automatic wait_until_deadline(int limit);
    step_deadline = cycle + limit;
  endtask

  function automatic logic frames_outstanding();
    if (current_frame >= 0 || forced_frame >= 0) return 1'b1;
    for (int s = 0; s < SOURCES; s++) if (send_head[s] != send_tail[s] || resend_count[s] != 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic acks_settled();
    for (int s = 0; s < SOURCES; s++) if (ack_open[s] && acked_base[s] != delivered_base[s]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_sent();
    wait_until_deadline(40000);
    while (frames_outstanding()) @(negedge core_clk);
  endtask

  task automatic wait_drain();
    int quiet;
    wait_sent();
    wait_until_deadline(40000);
    quiet = 0;
    while (quiet < 32) begin
      @(negedge core_clk);
      if (pending_by_class[0] + pending_by_class[1] + pending_by_class[2] == 0 && acks_settled() && !issue_valid
          && !frames_outstanding())
        quiet++;
      else
        quiet = 0;
    end
    wait_crossbar_idle();
  endtask

  task automatic wait_crossbar_idle();
    logic idle;
    wait_until_deadline(5000);
    do begin
      @(negedge core_clk);
      idle = 1'b1;
      for (int c = 0; c < 3; c++)
        if (credit_mode[c] != CREDIT_HOLD && (credit_owed[c] != 0 || credit_due_head[c] != credit_due_tail[c]))
          idle = 1'b0;
    end while (!idle);
    repeat (8) @(negedge core_clk);
  endtask

  task automatic open_source(int s, logic [15:0] base, logic bookkeeping_only);
    clear_source(s);
    ack_open[s] = 1'b1;
    open_base[s] = base;
    acked_base[s] = base;
    delivered_base[s] = base;
    sender_base[s] = base;
    sender_open[s] = 1'b1;
    sender_progress[s] = cycle;
    if (!bookkeeping_only) begin
      register_write(REG_SOURCE_BASE + 16'(16 * s), 32'(base));
      register_write(REG_SOURCE_CONTROL + 16'(16 * s), 32'd1);
    end
  endtask

  task automatic close_source(int s);
    register_write(REG_SOURCE_CONTROL + 16'(16 * s), 32'd0);
    ack_open[s] = 1'b0;
    ack_grace[s] = txf_cycle + 24;
    sender_open[s] = 1'b0;
    send_head[s] = send_tail[s];
    resend_count[s] = 0;
    make_optional(s, 1'b0);
  endtask

  task automatic wait_empty(int s);
    logic [31:0] value;
    wait_until_deadline(20000);
    do begin
      repeat (16) @(negedge core_clk);
      register_read(REG_SOURCE_STATUS + 16'(16 * s), value);
    end while (!value[1]);
    forbid_optional(s, 1'b0);
  endtask

  task automatic core_reset(int low_cycles, int phase_ps, int flags, int frame);
    logic [31:0] value;
    int waited;
    @(posedge core_clk);
    #(real'(phase_ps) / 1000.0);
    core_reset_n = 1'b0;
    credit_probe = credit_probe_armed;
    credit_probe_low = 1'b0;
    credit_probe_armed = 1'b0;
    core_reset_fall = cycle;
    core_reset_fall_txf = txf_cycle;
    sender_flush = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      ack_open[s] = 1'b0;
      ack_grace[s] = txf_cycle + 4;
      sender_open[s] = 1'b0;
    end
    make_optional(0, 1'b1);
    repeat (4) @(negedge core_clk);
    forbid_optional(0, 1'b1);
    for (int s = 0; s < SOURCES; s++) clear_source(s);
    if (flags & REQUEST_DURING_RESET) raise_request(1'b0, REG_IDENTITY, '0);
    if (low_cycles > 4) repeat (low_cycles - 4) @(posedge core_clk);
    if (credit_ready !== 1'b0) fail("credit_ready still high four cycles into the core reset");
    @(posedge core_clk);
    #(real'(phase_ps) / 1000.0);
    active_tlp = -1;
    crossbar_reset();
    first_cycle_frame = (flags & FIRST_CYCLE_ACCESS) ? frame : -1;
    waiting_ready = 1'b1;
    core_reset_n = 1'b1;
    core_reset_rise = cycle;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > 12) begin
        fail("credit_ready did not rise within 12 cycles of the core reset's end");
        return;
      end
    end while (credit_ready !== 1'b1);
    if (flags & FIRST_CYCLE_ACCESS) raise_request(1'b0, REG_IDENTITY, '0);
    if (flags & (FIRST_CYCLE_ACCESS | REQUEST_DURING_RESET)) begin
      complete_request(value);
      if (value !== IDENTITY) fail($sformatf("identity read across the core reset gave %08x", value));
    end
  endtask

  task automatic txf_reset(int low_cycles, int phase_ps, int flags, int frame);
    logic [31:0] value;
    @(posedge txf_clk);
    #(real'(phase_ps % 1280) / 1000.0);
    txf_reset_n = 1'b0;
    txf_reset_fall_txf = txf_cycle;
    credit_reserve = (flags & FIRST_CYCLE_ACCESS) != 0;
    repeat (low_cycles) @(posedge txf_clk);
    #(real'(phase_ps % 1280) / 1000.0);
    txf_reset_n = 1'b1;
    for (int s = 0; s < SOURCES; s++) resend_pending[s] = ack_open[s];
    if (flags & FIRST_CYCLE_ACCESS) begin
      forced_frame = frame;
      credit_release_reserve = 1'b1;
      raise_request(1'b0, REG_IDENTITY, '0);
      complete_request(value);
      if (value !== IDENTITY) fail($sformatf("identity read after the framer reset gave %08x", value));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value [8];
    logic [31:0] tally [8];
    if (allow_overflow) return;
    tally = '{tally_accepted, tally_behind, tally_outside, tally_duplicate, tally_error, tally_malformed,
              tally_overflow, tally_tlps};
    for (int k = 0; k < 8; k++) begin
      register_read(REG_FRAMES_ACCEPTED + 16'(4 * k), value[k]);
      if (k == 7 && !tally_tlps_known) continue;
      if (value[k] !== tally[k])
        fail($sformatf("counter %04x reads %0d, the frames and TLPs seen give %0d", REG_FRAMES_ACCEPTED + 16'(4 * k),
                       value[k], tally[k]));
    end
  endtask

  task automatic check_status();
    logic [31:0] value;
    logic [31:0] expected;
    wait_crossbar_idle();
    register_read(REG_STATUS, value);
    expected = 32'd1;
    for (int c = 0; c < 3; c++) expected |= 32'(credit_returned[c] - credit_taken[c]) << (8 + 8 * c);
    if (value !== expected) fail($sformatf("STATUS reads %08x, the credits returned and taken give %08x", value,
                                           expected));
  endtask

  task automatic check_grants();
    logic [31:0] status [SOURCES];
    logic [31:0] value;
    logic        settled;
    int          tries;
    tries = 0;
    do begin
      repeat (64) @(negedge core_clk);
      settled = 1'b1;
      for (int s = 0; s < SOURCES; s++) begin
        if (!ack_open[s]) continue;
        register_read(REG_SOURCE_STATUS + 16'(16 * s), status[s]);
        if (status[s][23:16] != acked_grant[s][NONPOSTED] || status[s][31:24] != acked_grant[s][COMPLETION])
          settled = 1'b0;
      end
      tries++;
    end while (!settled && tries < 20);
    if (!settled) begin
      fail("the grants in SOURCE_STATUS never matched the last acknowledgements");
      return;
    end
    register_read(REG_STATUS, value);
    for (int c = NONPOSTED; c <= COMPLETION; c++) begin
      int held;
      int total;
      int open_count;
      int short_source;
      logic exact;
      held = int'(value[8 + 8 * c +: 8]);
      total = 0;
      open_count = 0;
      short_source = -1;
      exact = 1'b1;
      for (int s = 0; s < SOURCES; s++) begin
        logic [7:0] unused;
        logic       active;
        if (!ack_open[s]) continue;
        open_count++;
        unused = acked_grant[s][c] - 8'(issued_count[s][c]);
        active = issued_since_open[s][c] && cycle - last_issue[s][c] + ISSUE_LAG < IDLE_CYCLES;
        if (ungranted[s][c]) begin
          exact = 1'b0;
        end else if (unused > 8'(MOST_UNUSED)) begin
          fail($sformatf("source %0d holds %0d unused grants of class %0d", s, unused, c));
        end else if (!issued_since_open[s][c] && unused > 8'(IDLE_UNUSED)) begin
          fail($sformatf("source %0d holds %0d unused grants of class %0d, though it has issued none since it opened",
                         s, unused, c));
        end else if (unused < (active ? 8'(MOST_UNUSED) : 8'(IDLE_UNUSED))) begin
          short_source = s;
        end
        total += int'(unused);
      end

      // Grants stop when the credits held are all granted, or when every source has reached its cap
      if (exact && total > held)
        fail($sformatf("%0d unused grants of class %0d over %0d open sources, with %0d credits held", total, c,
                       open_count, held));
      if (exact && total < held && short_source >= 0)
        fail($sformatf("source %0d is short of grants of class %0d while %0d of %0d credits held are free",
                       short_source, c, held - total, held));
    end
  endtask

  task automatic wait_frame_issued(int f, logic posted_only);
    logic done;
    wait_until_deadline(40000);
    do begin
      @(negedge core_clk);
      done = 1'b1;
      for (int k = 0; k < frame_tlp_count(f); k++) begin
        int t;
        t = frame_first_tlp(f) + k;
        if ((!posted_only || tlp_class(t) == POSTED) && tlp_state[t] != TLP_ISSUED) done = 1'b0;
      end
    end while (!done);
  endtask

  task automatic measure_end(int figure, int minimum_permille, int minimum_lane_hundredths);
    int cycles;
    int lanes;
    int beats;
    cycles = cycle - measure_cycle;
    lanes = lanes_total - measure_lanes;
    beats = beats_total - measure_beats;
    $display("measure %s: %0d cycles, %0d beats offered, %0d lanes carrying data", lane_names[figure], cycles,
             beats, lanes);
    $display("FIGURE %s %0.2f", lane_names[figure], 100.0 * real'(lanes) / real'(2 * cycles));
    $display("FIGURE %s %0.2f", input_names[figure], 100.0 * real'(beats) / real'(cycles));
    if (figure == 0) $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (beats * 1000 < minimum_permille * cycles)
      fail($sformatf("%0d beats in %0d cycles, below the %0d per mille that the run requires", beats, cycles,
                     minimum_permille));
    if (lanes * 10000 < minimum_lane_hundredths * 2 * cycles)
      fail($sformatf("%0d lanes carrying data in %0d cycles, below the %0d.%02d%% that the run requires", lanes,
                     cycles, minimum_lane_hundredths / 100, minimum_lane_hundredths % 100));
  endtask

  task automatic expect_ack(int s, logic [15:0] sequence_number);
    logic found;
    wait_until_deadline(4000);
    found = 1'b0;
    while (!found) begin
      for (int k = 0; k < 16 && mark_count[s] + k < ack_count[s]; k++)
        if (marked_sequence[s][k] == sequence_number) found = 1'b1;
      if (!found) @(negedge core_clk);
    end
  endtask

  task automatic run_step(logic [95:0] word);
    logic [7:0]  operation;
    int          arg;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] extra;
    logic [31:0] read_value;
    operation = word[7:0];
    arg = int'(word[15:8]);
    address = word[31:16];
    value = word[63:32];
    extra = word[95:64];
    step_what = $sformatf("operation %02x", operation);
    if (trace_steps) $display("cycle %0d: step %0d, operation %02x, argument %0d, address %04x, value %08x, extra %08x",
                              cycle, step, operation, arg, address, value, extra);
    wait_until_deadline(20000);
    case (operation)
      OP_OPEN: open_source(arg, value[15:0], extra[0]);
      OP_CLOSE: close_source(arg);
      OP_QUEUE: begin
        for (int k = 0; k < int'(extra); k++) begin
          int f;
          int s;
          f = int'(value) + k;
          s = frame_source(f);
          send_queue[s][send_tail[s] % QUEUE_DEPTH] = f;
          send_tail[s]++;
        end
      end
      OP_PACE: begin
        pace_percent = int'(value);
        pace_junk = extra[0];
      end
      OP_CREDIT: begin
        credit_mode[arg] = int'(value);
        credit_delay[arg] = int'(extra);
      end
      OP_CAPACITY: begin
        credit_owed[arg] += int'(value) - credit_capacity[arg];
        credit_capacity[arg] = int'(value);
      end
      OP_WAIT_SENT: wait_sent();
      OP_WAIT_DRAIN: wait_drain();
      OP_WAIT_CYCLES: begin
        wait_until_deadline(int'(value) + 1000);
        repeat (int'(value)) @(negedge core_clk);
      end
      OP_READ_CHECK: begin
        if (!(allow_overflow && (arg & NO_OVERFLOW)))
          read_expect(address, value, extra, $sformatf("step %0d", step));
      end
      OP_WRITE: register_write(address, value);
      OP_CORE_RESET: core_reset(int'(value), int'(extra), arg, int'(address));
      OP_TXF_RESET: txf_reset(int'(value), int'(extra), arg, int'(address));
      OP_MARK_ACKS: mark_count[arg] = ack_count[arg];
      OP_EXPECT_ACK: expect_ack(arg, value[15:0]);
      OP_MEASURE_BEGIN: begin
        measure_cycle = cycle;
        measure_lanes = lanes_total;
        measure_beats = beats_total;
        if (arg == 0) $display("FIGURE workload_begin_ns %0.1f", $realtime);
      end
      OP_MEASURE_END: measure_end(arg, int'(value), int'(extra));
      OP_CHECK_ACK: begin
        if (acked_base[arg] != 16'(value + 1))
          fail($sformatf("last acknowledgement of source %0d is %04x, the model gives %04x", arg,
                         acked_base[arg] - 16'd1, value[15:0]));
      end
      OP_CHECK_GRANTS: check_grants();
      OP_CHECK_COUNTERS: check_counters();
      OP_WAIT_TLPS: begin
        int target;
        target = issued_by_class[arg] + int'(value);
        wait_until_deadline(40000);
        while (issued_by_class[arg] < target) @(negedge core_clk);
      end
      OP_CHECK_WAITING: begin
        for (int k = 0; k < frame_tlp_count(int'(value)); k++) begin
          int t;
          t = frame_first_tlp(int'(value)) + k;
          if (tlp_class(t) == arg && tlp_state[t] == TLP_ISSUED)
            fail($sformatf("TLP %0d of frame %0d issued, though it should still wait", t, value));
        end
      end
      OP_WAIT_ISSUED: wait_frame_issued(int'(value), arg[0]);
      OP_RETRANSMIT: retransmit_timeout = int'(value);
      OP_CREDIT_PROBE: credit_probe_armed = 1'b1;
      OP_WAIT_EMPTY: wait_empty(arg);
      OP_CHECK_STATUS: check_status();
      OP_WAIT_RESENT: begin
        logic pending;
        wait_until_deadline(4000);
        do begin
          @(negedge core_clk);
          pending = 1'b0;
          for (int s = 0; s < SOURCES; s++) if (resend_pending[s]) pending = 1'b1;
        end while (pending);
      end
      OP_COUNTER_RACE: begin
        race_value = value;
        @(negedge core_clk);
        race_before = issued_total;
        raise_request(1'b1, address, value);
        complete_request(read_value);

        // Take only the TLPs seen 32 cycles after the acknowledgement as certain to follow the write, because
        // the block counts a TLP when the realigner accepts it, which can be many beats before it shows.
        repeat (32) @(negedge core_clk);
        race_after = issued_total;
      end
      OP_CHECK_RACE: begin
        int low;
        int high;
        register_read(address, read_value);
        low = issued_total - race_after;
        high = issued_total - race_before;
        if (read_value - race_value < 32'(low) || read_value - race_value > 32'(high))
          fail($sformatf("counter %04x reads %0d after a write of %0d; the TLPs seen allow %0d to %0d more",
                         address, read_value, race_value, low, high));
        tally_tlps = read_value;
        tally_tlps_known = 1'b1;
      end
      OP_WAIT_CLASS_ISSUED: begin
        wait_until_deadline(40000);
        while (pending_by_class[arg] != 0) @(negedge core_clk);
      end
      OP_REPORT: begin
        register_read(address, read_value);
        $display("FIGURE %s %0d", report_names[arg], read_value);
      end
      OP_CHECK_UNUSED: begin
        int s;
        int c;
        logic [7:0] unused;
        s = int'(arg);
        c = int'(extra[1:0]);
        register_read(REG_SOURCE_STATUS + 16'(16 * s), read_value);
        unused = read_value[8 + 8 * c +: 8] - 8'(issued_count[s][c]);
        if (unused != value[7:0])
          fail($sformatf("source %0d holds %0d unused grants of class %0d, the model gives %0d", s, unused, c,
                         value[7:0]));
      end
      OP_RATE_BEGIN: begin
        rate_cycle = cycle;
        rate_issued = issued_count[arg][value[15:0]];
      end
      OP_RATE_END: begin
        int cycles;
        int issued;
        cycles = cycle - rate_cycle;
        issued = issued_count[arg][value[15:0]] - rate_issued;
        $display("measure %s: source %0d issued %0d TLPs of class %0d in %0d cycles", rate_names[value[31:16]], arg,
                 issued, value[15:0], cycles);
        $display("FIGURE %s %0.3f", rate_names[value[31:16]], real'(issued) / real'(cycles));
        if (issued * 1000 < int'(extra) * cycles)
          fail($sformatf("%0d TLPs in %0d cycles, below the %0d per 1000 cycles that the run requires", issued, cycles,
                         extra));
      end
      OP_TXF_PERIOD: txf_period_ns = real'(value) / 1000.0;
      default: fail($sformatf("unknown operation %02x", operation));
    endcase
  endtask

  task automatic run_script();
    for (step = 0; step < MAX_STEPS; step++) begin
      if (script[step][7:0] == OP_END) break;
      run_step(script[step]);
    end
    step_what = "end of run";
    wait_until_deadline(1000);
    for (int t = 0; t < tlp_total; t++)
      if (tlp_state[t] == TLP_PENDING) fail($sformatf("TLP %0d of frame %0d never issued", t, tlp_frame(t)));
    if (frames_outstanding()) fail("frames still queued at the end of the run");
  endtask

  // A second case runs after a core reset, with the crossbar held so that no credit is returned across it
  task automatic next_case(string name);
    step_what = {"core reset ahead of ", name};
    for (int c = 0; c < 3; c++) credit_mode[c] = CREDIT_HOLD;
    core_reset(8, 250, 0, -1);
    initialise();
    test_name = name;
    read_case(name);
  endtask

  initial begin
    initialise();
    load_case();
    if (allow_overflow) retransmit_timeout = 300;
    repeat (10) @(posedge core_clk);
    txf_reset_n = 1'b1;
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_reset_n = 1'b1;
    core_reset_rise = cycle;
    crossbar_reset();
    monitors_on = 1'b1;
    step_deadline = cycle + 100;
    while (credit_ready !== 1'b1) @(negedge core_clk);
    run_script();
    if ($value$plusargs("then=%s", next_name)) begin
      next_case(next_name);
      run_script();
    end
    finish_run();
  end

endmodule
