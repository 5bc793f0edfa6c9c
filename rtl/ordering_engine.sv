// Posted, non-posted and completion queues with the ordering rules between
// them, the crossbar credits and the grants. Each queue is a register file of
// one word per release, with its head words prefetched into flip-flops, and
// each cycle up to two eligible head entries with credit are loaded into the
// offer register toward the realigner, in frame order where the heads allow
// it. A non-posted or completion entry is eligible once its index is below
// the write count that the oldest waiting posted word recorded, or when no
// posted entry waits.
module ordering_engine
  import rx_deaggregator_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  // Release from the release engine
  input  logic             release_valid,
  input  logic [1:0]       release_class,
  input  logic             release_second,
  input  tlp_entry_t [1:0] release_entry,
  output logic [2:0]       queue_room,

  // Crossbar credits
  input  logic [1:0]       credit_posted,
  input  logic [1:0]       credit_nonposted,
  input  logic [1:0]       credit_completion,
  output logic             credit_ready,
  output logic [2:0][7:0]  credit_count,

  // Grants
  input  logic [SOURCES-1:0]      open_request,
  input  logic [SOURCES-1:0]      source_open,
  input  logic [SOURCES-1:0]      source_empty,
  output logic [SOURCES-1:0][7:0] grant_nonposted,
  output logic [SOURCES-1:0][7:0] grant_completion,
  output logic [SOURCES-1:0]      grant_ack_mark,

  // Up to two TLPs to the realigner, lane 0 the older; taken when ready
  output logic [1:0]       request_valid,
  output logic [1:0][1:0]  request_class,
  output tlp_entry_t [1:0] request_entry,
  input  logic             request_ready,

  // TLPs taken by the realigner this cycle
  output logic [1:0]       count_issued
);

  localparam int QUEUE_WORDS = 64;
  localparam int BUFFER_WORDS = 3;

  // The release engine chooses four cycles ahead of the queue write, so room
  // must cover four words in flight and the one being chosen.
  localparam int ROOM_WORDS = 5;

  logic [2:0][1:0]         credit_returned;
  logic [2:0]              queue_write;
  logic [52:0]             write_word;
  logic [7:0]              nonposted_written;
  logic [7:0]              completion_written;
  logic [7:0]              nonposted_taken;
  logic [7:0]              completion_taken;

  logic [2:0][6:0]         words;
  logic [2:0][1:0]         head_valid;
  tlp_entry_t [2:0][1:0]   head_entry;
  logic [1:0]              posted_waiting;
  logic [1:0]              posted_known;
  logic [2:1][1:0]         before_posted;
  logic [2:1]              second_before_posted;
  logic [2:0][1:0]         take;

  logic [2:0][1:0]         offered;
  logic [2:0]              credit_for_one;
  logic [2:0]              credit_for_two;
  logic [2:1]              clear_first;
  logic [2:1]              clear_second;
  logic [2:1]              clear_after;
  logic [2:1]              first_ok;
  logic [2:1]              second_ok;
  logic [2:1]              after_ok;
  logic                    completion_first;
  logic                    contested;
  logic [2:0][5:0]         head_end;
  logic [2:0]              follows_last;
  logic [2:0]              follows_own;
  logic [2:0][2:0]         follows_head;
  logic                    last_valid;
  logic [4:0]              last_slot;
  logic [5:0]              last_end;

  logic [1:0]              lane_valid;
  logic [1:0][1:0]         lane_class;
  tlp_entry_t [1:0]        lane_entry;
  logic                    offer_load;
  logic [1:0]              issued;
  logic [2:0][1:0]         used;

`ifndef SYNTHESIS
  // The checks are armed by the first reset, so that a random start state is
  // never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Offer loads that pass over an eligible request head with credit. The lane
  // choice allows 63: 31 for the rest of the frame that the last TLP loaded
  // belongs to, one for the other request class's turn, and 31 for the rest of
  // the frame that the turn jumped to.
  localparam int MOST_PASSED = 63;

  logic [2:1][6:0] passed;

  always_ff @(posedge clock) begin
    for (int class_code = 1; class_code < 3; class_code++) begin
      if (reset || take[class_code] != 2'd0) begin
        passed[class_code] <= '0;
      end else if (offer_load && first_ok[class_code] && passed[class_code] != '1) begin
        passed[class_code] <= passed[class_code] + 7'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !reset) begin
      for (int class_code = 0; class_code < 3; class_code++) begin
        assert (8'(offered[class_code]) <= credit_count[class_code]);
      end
      lane_one_with_lane_zero: assert (request_valid != 2'b10);
      for (int class_code = 1; class_code < 3; class_code++) begin
        request_head_loaded_in_time: assert (passed[class_code] <= 7'(MOST_PASSED));
      end
    end
  end
`endif

  // A queue holds at most 128 entries, so a modular distance of 1 to 128 from
  // an index up to a posted stamp means the entry was written first
  function automatic logic older(input logic [7:0] distance);
    return (distance != 8'd0) && (!distance[7] || distance[6:0] == 7'd0);
  endfunction

  // Credit inputs, registered at the east edge. credit_ready is held as its
  // complement, so that the scan flop's inverted output drives the port buffer.
  logic credit_ready_complement;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_returned <= '0;
      credit_ready_complement <= 1'b1;
    end else begin
      credit_returned <= credit_ready ? {credit_completion, credit_nonposted, credit_posted} : '0;
      credit_ready_complement <= 1'b0;
    end
  end

  assign credit_ready = ~credit_ready_complement;

  // Queue writes, with stamps that only posted words use
  assign write_word = {completion_written, nonposted_written, release_second, release_entry[1], release_entry[0]};

  always_comb begin
    for (int class_code = 0; class_code < 3; class_code++) begin
      queue_write[class_code] = release_valid & (release_class == 2'(class_code));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      nonposted_written <= '0;
      completion_written <= '0;
    end else begin
      nonposted_written <= nonposted_written + (queue_write[CLASS_NONPOSTED] ? {7'd0, release_second} + 8'd1 : 8'd0);
      completion_written <= completion_written + (queue_write[CLASS_COMPLETION] ? {7'd0, release_second} + 8'd1 : 8'd0);
    end
  end

  // Queues
  for (genvar class_code = 0; class_code < 3; class_code++) begin : g_queue
    localparam int WORD_BITS = (class_code == CLASS_POSTED) ? 53 : 37;

    logic                  read_enable;
    logic [63:0]           read_data;
    logic [63-WORD_BITS:0] unused_read_data;
    logic [5:0]            write_pointer;
    logic [5:0]            read_pointer;
    logic                  read_pending;
    logic [1:0]            buffered;
    logic [2:0]            head;
    logic [2:0]            tail;
    logic                  half;
    logic [WORD_BITS-1:0]  buffer [BUFFER_WORDS];
    logic [WORD_BITS-1:0]  word0;
    logic [WORD_BITS-1:0]  word1;
    logic                  two_left;
    logic [1:0]            retire;
    logic                  next_half;
    logic [6:0]            next_words;
    logic                  bypass;

    // A word written while every earlier word is prefetched goes straight into the buffer
    assign bypass = queue_write[class_code] & (words[class_code] == 7'(buffered)) & (buffered != 2'd3);

    regfile_64x64 u_regfile (
      .clock         (clock),
      .scan_enable   (scan_enable),
      .write_enable  (queue_write[class_code] & ~bypass),
      .write_address (write_pointer),
      .write_data    ({11'd0, write_word}),
      .write_mask    ('1),
      .read_enable   (read_enable),
      .read_address  (read_pointer),
      .read_data     (read_data)
    );

    assign unused_read_data = read_data[63:WORD_BITS];

    // Read ahead while the buffer has room for every read in flight
    assign read_enable = (words[class_code] > 7'(buffered) + 7'(read_pending)) & (3'(buffered) + 3'(read_pending) < 3'(BUFFER_WORDS));

    // Head words and entries
    always_comb begin
      word0 = '0;
      word1 = '0;
      for (int k = 0; k < BUFFER_WORDS; k++) begin
        word0 = word0 | ({WORD_BITS{head[k]}} & buffer[k]);
        word1 = word1 | ({WORD_BITS{head[(k + BUFFER_WORDS - 1) % BUFFER_WORDS]}} & buffer[k]);
      end
    end

    assign two_left = word0[36] & ~half;
    assign head_valid[class_code][0] = buffered != 2'd0;
    assign head_valid[class_code][1] = ((buffered != 2'd0) & two_left) | (buffered > 2'd1);
    assign head_entry[class_code][0] = half ? word0[35:18] : word0[17:0];
    assign head_entry[class_code][1] = two_left ? word0[35:18] : word1[17:0];

    // Words leave the buffer once all their entries are taken
    always_comb begin
      case (take[class_code])
        2'd1: begin
          retire = {1'b0, ~two_left};
          next_half = two_left;
        end
        2'd2: begin
          retire = (two_left | word1[36]) ? 2'd1 : 2'd2;
          next_half = ~two_left & word1[36];
        end
        default: begin
          retire = 2'd0;
          next_half = half;
        end
      endcase
    end

    assign next_words = words[class_code] + 7'(queue_write[class_code]) - 7'(retire);

    always_ff @(posedge clock) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        read_pending <= 1'b0;
        buffered <= '0;
        head <= 3'b001;
        tail <= 3'b001;
        half <= 1'b0;
        words[class_code] <= '0;
        queue_room[class_code] <= 1'b1;
      end else begin
        write_pointer <= write_pointer + 6'(queue_write[class_code]);
        read_pointer <= read_pointer + 6'(read_enable | bypass);
        read_pending <= read_enable;
        buffered <= buffered + 2'(read_pending | bypass) - retire;
        head <= (retire == 2'd2) ? {head[0], head[2:1]} : (retire == 2'd1) ? {head[1:0], head[2]} : head;
        if (read_pending || bypass) begin
          tail <= {tail[1:0], tail[2]};
        end
        half <= next_half;
        words[class_code] <= next_words;
        queue_room[class_code] <= words[class_code] + 7'(queue_write[class_code]) <= 7'(QUEUE_WORDS - ROOM_WORDS);
      end
    end

    for (genvar k = 0; k < BUFFER_WORDS; k++) begin : g_buffer
      always_ff @(posedge clock) begin
        if ((read_pending || bypass) && tail[k]) begin
          buffer[k] <= read_pending ? read_data[WORD_BITS-1:0] : write_word[WORD_BITS-1:0];
        end
      end
    end

    // Stamps of the first two posted entries. One that is written but not yet
    // prefetched is known only if it is the newest word, whose stamp is kept.
    if (class_code == CLASS_POSTED) begin : g_stamp
      logic [15:0]           newest_stamp;
      logic [6:0]            unbuffered;
      logic [BUFFER_WORDS:0] holds_first;
      logic [BUFFER_WORDS:0] holds_second;

      always_ff @(posedge clock) begin
        if (queue_write[class_code]) begin
          newest_stamp <= write_word[52:37];
        end
      end

      assign unbuffered = words[class_code] - 7'(buffered);

      for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        assign posted_waiting[entry] = head_valid[class_code][entry] | (unbuffered != '0);
        assign posted_known[entry] = head_valid[class_code][entry] | (unbuffered == 7'd1);
      end

      // Words that hold the first two posted entries, the newest written word last
      assign holds_first = head_valid[class_code][0] ? {1'b0, head} : 4'b1000;
      assign holds_second = two_left ? {1'b0, head} : head_valid[class_code][1] ? {1'b0, head[1:0], head[2]} : 4'b1000;

      // Compared word by word ahead of the select, which keeps the subtraction off the select path
      always_comb begin
        for (int queue = 1; queue < 3; queue++) begin
          logic [7:0]            taken;
          logic [BUFFER_WORDS:0] first_older;
          logic [BUFFER_WORDS:0] second_older;
          taken = (2'(queue) == CLASS_NONPOSTED) ? nonposted_taken : completion_taken;
          for (int k = 0; k <= BUFFER_WORDS; k++) begin
            logic [15:0] stamp;
            logic [7:0]  distance;
            stamp = (k < BUFFER_WORDS) ? buffer[k % BUFFER_WORDS][52:37] : newest_stamp;
            distance = stamp[8*(queue-1) +: 8] - taken;
            first_older[k] = older(distance);
            second_older[k] = older(distance) & (distance != 8'd1);
          end
          before_posted[queue][0] = |(holds_first & first_older);
          before_posted[queue][1] = |(holds_second & first_older);
          second_before_posted[queue] = |(holds_first & second_older);
        end
      end

`ifndef SYNTHESIS
      // Every posted word still queued was written after the entries that leave
      always_ff @(posedge clock) begin
        if (checks_armed && !reset && offer_load && lane_valid[0] && lane_class[0] != CLASS_POSTED) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (lane_valid[lane] && lane_class[lane] != CLASS_POSTED) begin
              logic       nonposted;
              logic [7:0] index;
              logic [7:0] stamp;
              int         position;
              nonposted = lane_class[lane] == CLASS_NONPOSTED;
              index = (nonposted ? nonposted_taken : completion_taken) + 8'(lane == 1 && lane_class[1] == lane_class[0]);
              position = head[1] ? 1 : head[2] ? 2 : 0;
              for (int k = 0; k < BUFFER_WORDS; k++) begin
                if (k < int'(buffered)) begin
                  stamp = nonposted ? buffer[(position + k) % BUFFER_WORDS][44:37] : buffer[(position + k) % BUFFER_WORDS][52:45];
                  assert (older(stamp - index));
                end
              end
              if (buffered == '0 && words[class_code] != '0) begin
                stamp = nonposted ? newest_stamp[7:0] : newest_stamp[15:8];
                assert (words[class_code] == 7'd1 && older(stamp - index));
              end
            end
          end
        end
      end
`endif
    end

`ifndef SYNTHESIS
    always_ff @(posedge clock) begin
      if (checks_armed && !reset) begin
        queue_never_overflows: assert (7'(queue_write[class_code]) + words[class_code] <= 7'(QUEUE_WORDS));
        take_from_head_only: assert (take[class_code] <= 2'(head_valid[class_code][0]) + 2'(head_valid[class_code][1]));
      end
    end
`endif
  end

  // Credit for the next offer, beyond what the current offer takes
  always_comb begin
    for (int class_code = 0; class_code < 3; class_code++) begin
      offered[class_code] = 2'(request_valid[0] && request_class[0] == 2'(class_code)) + 2'(request_valid[1] && request_class[1] == 2'(class_code));
      credit_for_one[class_code] = {1'b0, credit_count[class_code]} > 9'(offered[class_code]);
      credit_for_two[class_code] = {1'b0, credit_count[class_code]} > 9'(offered[class_code]) + 9'd1;
    end
  end

  // Eligibility behind the posted queue
  always_comb begin
    for (int class_code = 1; class_code < 3; class_code++) begin
      // With the posted head waiting, then with it taken in lane 0
      clear_first[class_code] = ~posted_waiting[0] | (posted_known[0] & before_posted[class_code][0]);
      clear_second[class_code] = ~posted_waiting[0] | (posted_known[0] & second_before_posted[class_code]);
      clear_after[class_code] = ~posted_waiting[1] | (posted_known[1] & before_posted[class_code][1]);

      first_ok[class_code] = head_valid[class_code][0] & credit_for_one[class_code] & clear_first[class_code];
      second_ok[class_code] = head_valid[class_code][1] & credit_for_two[class_code] & clear_second[class_code];
      after_ok[class_code] = head_valid[class_code][0] & credit_for_one[class_code] & clear_after[class_code];
    end
  end

  // Heads that continue the last TLP offered, or one another
  always_comb begin
    for (int class_code = 0; class_code < 3; class_code++) begin
      head_end[class_code] = head_entry[class_code][0].first_unit + head_entry[class_code][0].units;
      follows_last[class_code] = last_valid && head_entry[class_code][0].slot == last_slot
                                 && head_entry[class_code][0].first_unit == last_end;
      follows_own[class_code] = head_entry[class_code][1].slot == head_entry[class_code][0].slot
                                && head_entry[class_code][1].first_unit == head_end[class_code];
    end
    for (int earlier = 0; earlier < 3; earlier++) begin
      for (int later = 0; later < 3; later++) begin
        follows_head[earlier][later] = head_entry[later][0].slot == head_entry[earlier][0].slot
                                       && head_entry[later][0].first_unit == head_end[earlier];
      end
    end
  end

  // Lane choice. A TLP that continues the one before it goes first, so that
  // the realigner reads a row shared by the two only once. Otherwise an
  // eligible non-posted or completion head goes ahead of the posted head,
  // because it is the older.
  always_comb begin
    logic posted_one;
    logic posted_two;
    logic [2:0] first_candidate;
    logic [2:0] first_follow;
    logic [2:0] second_candidate;
    logic [2:0] second_follow;
    logic [2:0] second_own;

    posted_one = head_valid[CLASS_POSTED][0] & credit_for_one[CLASS_POSTED];
    posted_two = head_valid[CLASS_POSTED][1] & credit_for_two[CLASS_POSTED];

    first_candidate = {first_ok[CLASS_COMPLETION], first_ok[CLASS_NONPOSTED], posted_one};
    first_follow = first_candidate & follows_last;
    lane_valid[0] = |first_candidate;
    if (first_follow[CLASS_POSTED]) begin
      lane_class[0] = CLASS_POSTED;
    end else if (first_follow[CLASS_NONPOSTED]) begin
      lane_class[0] = CLASS_NONPOSTED;
    end else if (first_follow[CLASS_COMPLETION]) begin
      lane_class[0] = CLASS_COMPLETION;
    end else if (first_ok[CLASS_COMPLETION] & (completion_first | ~first_ok[CLASS_NONPOSTED])) begin
      lane_class[0] = CLASS_COMPLETION;
    end else if (first_ok[CLASS_NONPOSTED]) begin
      lane_class[0] = CLASS_NONPOSTED;
    end else begin
      lane_class[0] = CLASS_POSTED;
    end

    // Lane 1 candidates with lane 0 taken
    case (lane_class[0])
      CLASS_POSTED: begin
        second_candidate = {after_ok[CLASS_COMPLETION], after_ok[CLASS_NONPOSTED], posted_two};
        second_own = 3'b001;
      end
      CLASS_NONPOSTED: begin
        second_candidate = {first_ok[CLASS_COMPLETION], second_ok[CLASS_NONPOSTED], posted_one};
        second_own = 3'b010;
      end
      default: begin
        second_candidate = {second_ok[CLASS_COMPLETION], first_ok[CLASS_NONPOSTED], posted_one};
        second_own = 3'b100;
      end
    endcase
    for (int class_code = 0; class_code < 3; class_code++) begin
      second_follow[class_code] = second_candidate[class_code]
                                  & (second_own[class_code] ? follows_own[class_code] : follows_head[lane_class[0]][class_code]);
    end

    lane_valid[1] = lane_valid[0] & (|second_candidate);
    if (second_follow[CLASS_POSTED]) begin
      lane_class[1] = CLASS_POSTED;
    end else if (second_follow[CLASS_NONPOSTED]) begin
      lane_class[1] = CLASS_NONPOSTED;
    end else if (second_follow[CLASS_COMPLETION]) begin
      lane_class[1] = CLASS_COMPLETION;
    end else if (second_candidate[CLASS_COMPLETION] & (completion_first | ~second_candidate[CLASS_NONPOSTED])) begin
      lane_class[1] = CLASS_COMPLETION;
    end else if (second_candidate[CLASS_NONPOSTED]) begin
      lane_class[1] = CLASS_NONPOSTED;
    end else begin
      lane_class[1] = CLASS_POSTED;
    end

    // Non-posted and completion heads take turns where neither continues
    contested = (~|first_follow & first_ok[CLASS_NONPOSTED] & first_ok[CLASS_COMPLETION])
              | (lane_valid[1] & ~|second_follow & second_candidate[CLASS_NONPOSTED] & second_candidate[CLASS_COMPLETION]);

    // A second entry of the lane 0 class is that queue's entry 1
    lane_entry[0] = head_entry[lane_class[0]][0];
    lane_entry[1] = head_entry[lane_class[1]][lane_class[1] == lane_class[0]];
  end

  // Last TLP loaded into the offer register
  always_ff @(posedge clock) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else if (offer_load && lane_valid[0]) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (offer_load && lane_valid[0]) begin
      last_slot <= lane_valid[1] ? lane_entry[1].slot : lane_entry[0].slot;
      last_end <= lane_valid[1] ? lane_entry[1].first_unit + lane_entry[1].units : lane_entry[0].first_unit + lane_entry[0].units;
    end
  end

  assign offer_load = request_ready | ~request_valid[0];

  always_comb begin
    for (int class_code = 0; class_code < 3; class_code++) begin
      take[class_code] = offer_load ? 2'(lane_valid[0] && lane_class[0] == 2'(class_code)) + 2'(lane_valid[1] && lane_class[1] == 2'(class_code)) : 2'd0;
    end
  end

  // Offer register
  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid <= '0;
    end else if (offer_load) begin
      request_valid <= lane_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (offer_load) begin
      request_class <= lane_class;
      request_entry <= lane_entry;
    end
  end

  // Head indices and turn
  always_ff @(posedge clock) begin
    if (reset) begin
      nonposted_taken <= '0;
      completion_taken <= '0;
      completion_first <= 1'b0;
    end else begin
      nonposted_taken <= nonposted_taken + 8'(take[CLASS_NONPOSTED]);
      completion_taken <= completion_taken + 8'(take[CLASS_COMPLETION]);
      if (offer_load && contested) begin
        completion_first <= ~completion_first;
      end
    end
  end

  // Credits
  assign issued = request_valid & {2{request_ready}};

  always_comb begin
    for (int class_code = 0; class_code < 3; class_code++) begin
      used[class_code] = 2'(issued[0] && request_class[0] == 2'(class_code)) + 2'(issued[1] && request_class[1] == 2'(class_code));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_count <= '0;
      count_issued <= '0;
    end else begin
      for (int class_code = 0; class_code < 3; class_code++) begin
        logic [8:0] total;
        total = {1'b0, credit_count[class_code]} + 9'(credit_returned[class_code]) - 9'(used[class_code]);
        credit_count[class_code] <= total[8] ? 8'd255 : total[7:0];
      end
      count_issued <= 2'(issued[0]) + 2'(issued[1]);
    end
  end

  grant_allocator u_grant_allocator (
    .clock             (clock),
    .reset             (reset),
    .credit            ({credit_count[CLASS_COMPLETION], credit_count[CLASS_NONPOSTED]}),
    .issue_valid       (issued),
    .issue_class       (request_class),
    .issue_source      ({request_entry[1].slot[4:2], request_entry[0].slot[4:2]}),
    .open_request      (open_request),
    .source_open       (source_open),
    .source_empty      (source_empty),
    .grant_nonposted   (grant_nonposted),
    .grant_completion  (grant_completion),
    .grant_ack_mark    (grant_ack_mark)
  );

endmodule
