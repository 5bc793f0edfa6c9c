// Hands each source's complete frames to the ordering queues in sequence
// order, with one cursor per class and source. Each cycle one cursor is
// picked: within a source the ready cursor that stands earliest in the
// frame, so TLPs enter the queues in frame order, and among sources in turn.
// In the next cycle the release step sends that TLP, and the one right after
// it where that is of the same class, and moves the cursor past them, into
// the next frame if need be. The descriptors are read in the cycle after, and
// the slot tracker frees the slots that the cursors have left.
module release_engine
  import rx_deaggregator_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // Complete frames from the boundary tracker
  input  logic        frame_done_valid,
  input  logic [4:0]  frame_done_slot,
  input  logic [5:0]  frame_done_tlps,
  input  logic [63:0] frame_done_classes,
  input  logic        frame_done_first_bank,

  // Source control, one-cycle pulses per source
  input  logic [SOURCES-1:0] open_request,
  input  logic [SOURCES-1:0] close_request,
  input  logic [SOURCES-1:0] base_write,
  input  logic [15:0]        base_value,

  // Descriptor reads
  output logic [3:0]       descriptor_read_enable,
  output logic [3:0][6:0]  descriptor_read_address,
  input  logic [3:0][63:0] descriptor_read_data,

  // Release into the ordering queues; room per class covers writes in flight
  input  logic [2:0]       queue_room,
  output logic             release_valid,
  output logic [1:0]       release_class,
  output logic             release_second,
  output tlp_entry_t [1:0] release_entry,

  // TLPs whose last row has been read
  input  logic [1:0]       tlp_done_valid,
  input  logic [1:0][4:0]  tlp_done_slot,

  // Slot freed; advance = delivered in order, else discarded
  output logic             slot_release_valid,
  output logic [4:0]       slot_release_slot,
  output logic             slot_release_advance
);

  logic [SOURCES-1:0]              source_open;
  logic [15:2]                     unused_base_value;
  logic [SLOTS-1:0]                slot_complete;
  logic [SLOTS-1:0][63:0]          slot_classes;
  logic [SLOTS-1:0]                slot_first_bank;
  logic [SLOTS-1:0][2:0]           slot_has;
  logic [SLOTS-1:0][2:0][4:0]      slot_first;
  logic [SLOTS-1:0][2:0]           slot_first_ends;
  logic                            done_valid;
  logic [4:0]                      done_slot;
  logic [5:0]                      done_tlps;
  logic [63:0]                     done_raw_classes;
  logic                            done_first_bank;
  logic [63:0]                     done_classes;
  logic [2:0]                      done_has;
  logic [2:0][4:0]                 done_first;
  logic [2:0]                      done_first_ends;
  logic [SOURCES-1:0][1:0]         base;
  logic [SOURCES-1:0]              advance;
  logic [SOURCES-1:0]              cursors_passed;

  // Cursors
  logic [SOURCES-1:0][2:0][2:0]    distance;
  logic [SOURCES-1:0][2:0][1:0]    slot_offset;
  logic [SOURCES-1:0][2:0]         available;
  logic [SOURCES-1:0][2:0][4:0]    next_tlp;
  logic [SOURCES-1:0][2:0]         ends;
  logic [SOURCES-1:0][2:0]         stepping;
  logic [SOURCES-1:0][2:0]         release_update;

  // Choice
  logic [SOURCES-1:0][2:0]         ready;
  logic [2:0]                      last_source;
  logic [SOURCES-1:0][2:0][8:0]    position;
  logic [SOURCES-1:0][2:0]         movable;
  logic [SOURCES-1:0][2:0]         pick;
  logic                            pick_valid;
  logic [2:0]                      pick_source;
  logic [1:0]                      pick_class;
  logic [1:0]                      pick_offset;
  logic [4:0]                      pick_index;
  logic                            pick_ends;
  logic                            pick_repeats;

  // Release step
  logic                            step_valid;
  logic [2:0]                      step_source;
  logic [1:0]                      step_class;
  logic [1:0]                      step_offset;
  logic [4:0]                      step_index;
  logic                            step_standing;
  logic [4:0]                      step_slot;
  logic [SLOTS-1:0]                step_slot_select;
  logic [63:0]                     step_classes;
  logic [1:0]                      step_distance;
  logic                            step_ends;
  logic [4:0]                      ahead_slot;
  logic                            ahead_standing;
  logic [4:0]                      ahead_first;
  logic [8:0]                      step_moving;
  logic                            step_movable;
  logic                            step_release;
  logic [31:0]                     following;
  logic [31:0]                     beyond;
  logic                            pair;
  logic [4:0]                      pair_index;
  logic                            next_step;
  logic [4:0]                      next_index;
  logic                            next_standing;
  logic                            next_ends;

  // Descriptor read and release
  logic                            read_valid;
  logic [1:0]                      read_class;
  logic [4:0]                      read_slot;
  logic [4:0]                      read_index;
  logic                            read_second;
  logic [4:0]                      read_second_index;
  logic                            data_valid;
  logic [1:0]                      data_class;
  logic [4:0]                      data_slot;
  logic                            data_first_bank;
  logic [2:0]                      data_index;
  logic                            data_second;
  logic [2:0]                      data_second_index;
  descriptor_t [1:0]               descriptor;

  function automatic logic [31:0] lowest_set(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    return bits & ~below;
  endfunction

  function automatic logic [4:0] index_of(input logic [31:0] one_hot);
    logic [4:0] position;
    position = '0;
    for (int k = 0; k < 32; k++) begin
      position = position | ({5{one_hot[k]}} & 5'(k));
    end
    return position;
  endfunction

  // Selects of one class, where the unused class code 3 reads as zero
  function automatic logic bit_of_class(input logic [2:0] bits, input logic [1:0] tlp_class);
    return |(bits & (3'b001 << tlp_class));
  endfunction

  function automatic logic [4:0] index_of_class(input logic [2:0][4:0] indexes, input logic [1:0] tlp_class);
    logic [4:0] index;
    index = '0;
    for (int class_code = 0; class_code < 3; class_code++) begin
      index = index | ({5{tlp_class == 2'(class_code)}} & indexes[class_code]);
    end
    return index;
  endfunction

  // Bit k: a release at TLP k, paired with TLP k + 1 where that is set too,
  // leaves no set bit above
  function automatic logic [31:0] ends_class(input logic [31:0] bits);
    logic [31:0] above;
    logic [31:0] ending;
    above = bits >> 1;
    above = above | (above >> 1);
    above = above | (above >> 2);
    above = above | (above >> 4);
    above = above | (above >> 8);
    above = above | (above >> 16);
    for (int k = 0; k < 32; k++) begin
      ending[k] = (k < 31 && bits[(k + 1) % 32]) ? ~above[(k + 1) % 32] : ~above[k];
    end
    return ending;
  endfunction

  function automatic logic [31:0] class_match(input logic [63:0] classes, input logic [1:0] tlp_class);
    logic [31:0] match;
    for (int k = 0; k < 32; k++) begin
      match[k] = classes[2*k +: 2] == tlp_class;
    end
    return match;
  endfunction

  // Source open flags
  always_ff @(posedge clock) begin
    if (reset) begin
      source_open <= '0;
    end else begin
      source_open <= (source_open | open_request) & ~close_request;
    end
  end

  // Only the slot bits of the base are kept here
  assign unused_base_value = base_value[15:2];

  // Complete frames are registered first, because the class summary behind them is deep
  always_ff @(posedge clock) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= frame_done_valid;
    end
  end

  always_ff @(posedge clock) begin
    done_slot <= frame_done_slot;
    done_tlps <= frame_done_tlps;
    done_raw_classes <= frame_done_classes;
    done_first_bank <= frame_done_first_bank;
  end

  // Classes past the TLP count are set to 3, which no cursor matches. The first
  // TLP of each class is found ahead of that mask to save depth, which changes
  // it only where the class is missing, and then it is not used.
  always_comb begin
    logic [31:0] counted;
    for (int k = 0; k < TLPS_PER_FRAME; k++) begin
      counted[k] = 6'(k) < done_tlps;
      done_classes[2*k +: 2] = counted[k] ? done_raw_classes[2*k +: 2] : 2'b11;
    end
    for (int class_code = 0; class_code < 3; class_code++) begin
      logic [31:0] match;
      match = class_match(done_raw_classes, 2'(class_code));
      done_has[class_code] = |(match & counted);
      done_first[class_code] = index_of(lowest_set(match));
      done_first_ends[class_code] = |(lowest_set(match) & ends_class(match & counted));
    end
  end

  // Class store, one clock gate per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic            gated_clock;
    logic [63:0]     classes;
    logic            first_bank;
    logic [2:0]      has;
    logic [2:0][4:0] first_of_class;
    logic [2:0]      first_ends;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (done_valid && done_slot == 5'(slot)),
      .test_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      classes <= done_classes;
      first_bank <= done_first_bank;
      has <= done_has;
      first_of_class <= done_first;
      first_ends <= done_first_ends;
    end

    assign slot_classes[slot] = classes;
    assign slot_first_bank[slot] = first_bank;
    assign slot_has[slot] = has;
    assign slot_first[slot] = first_of_class;
    assign slot_first_ends[slot] = first_ends;
  end

  slot_tracker u_slot_tracker (
    .clock                 (clock),
    .reset                 (reset),
    .frame_done_valid      (done_valid),
    .frame_done_slot       (done_slot),
    .release_valid         (step_release),
    .release_slot          (step_slot),
    .release_second        (pair),
    .tlp_done_valid        (tlp_done_valid),
    .tlp_done_slot         (tlp_done_slot),
    .source_open           (source_open),
    .cursors_passed        (cursors_passed),
    .base_write            (base_write),
    .base_value            (base_value[1:0]),
    .slot_complete         (slot_complete),
    .base                  (base),
    .advance               (advance),
    .slot_release_valid    (slot_release_valid),
    .slot_release_slot     (slot_release_slot),
    .slot_release_advance  (slot_release_advance)
  );

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    for (genvar class_code = 0; class_code < 3; class_code++) begin : g_class
      logic [3:0]      has;
      logic [3:0][4:0] first_of_class;
      logic [3:0]      first_ends;

      for (genvar offset = 0; offset < 4; offset++) begin : g_offset
        assign has[offset] = slot_has[source*4 + offset][class_code];
        assign first_of_class[offset] = slot_first[source*4 + offset][class_code];
        assign first_ends[offset] = slot_first_ends[source*4 + offset][class_code];
      end

      release_cursor u_cursor (
        .clock            (clock),
        .reset            (reset),
        .base             (base[source]),
        .slot_complete    (slot_complete[source*4 +: 4]),
        .slot_has         (has),
        .slot_first       (first_of_class),
        .slot_first_ends  (first_ends),
        .open_request     (open_request[source]),
        .close_request    (close_request[source]),
        .advance          (advance[source]),
        .release_update   (release_update[source][class_code]),
        .release_step     (next_step),
        .release_index    (next_index),
        .release_standing (next_standing),
        .release_ends     (next_ends),
        .distance         (distance[source][class_code]),
        .slot_offset      (slot_offset[source][class_code]),
        .available        (available[source][class_code]),
        .next_tlp         (next_tlp[source][class_code]),
        .next_ends        (ends[source][class_code])
      );
    end

    assign cursors_passed[source] = (distance[source][0] != '0) & (distance[source][1] != '0) & (distance[source][2] != '0);
  end

  // Place of each cursor among its source's TLPs, frame distance first. The
  // cursor in the release step still stands on the TLP being released, so it
  // is placed where the step leaves it: at least two TLPs on, or on the first
  // TLP of its class in the next frame. A TLP of another class right behind
  // the release is then picked next. The stepping cursor is picked again only
  // where its next frame is known.
  assign step_moving = step_ends ? {3'(step_distance) + 3'd1, 1'b0, {5{ahead_standing}} & ahead_first}
                                 : {1'b0, step_distance, 1'b0, step_index} + 9'd2;
  assign step_movable = ~step_ends | ahead_standing;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int class_code = 0; class_code < 3; class_code++) begin
        stepping[source][class_code] = step_valid & step_standing & (step_source == 3'(source)) & (step_class == 2'(class_code));
        position[source][class_code] = stepping[source][class_code] ? step_moving
                                                                    : {distance[source][class_code], 1'b0, next_tlp[source][class_code]};
        movable[source][class_code] = ~stepping[source][class_code] | step_movable;
      end
    end
  end

  // Ready cursors, behind the posted one
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int class_code = 0; class_code < 3; class_code++) begin
        ready[source][class_code] = source_open[source] & available[source][class_code] & queue_room[class_code]
                                    & movable[source][class_code]
                                    & ((class_code == 0) || position[source][class_code] <= position[source][CLASS_POSTED]);
      end
    end
  end

  // The earliest ready class in each source, then sources in turn from the
  // last pick. The last pick keeps its turn while it is ready, so a frame
  // reaches the realigner back to back and rows shared by two TLPs are read
  // once. A tie goes against the stepping cursor, whose place is a lower bound.
  always_comb begin
    logic [SOURCES-1:0] source_request;
    logic [SOURCES-1:0] source_after_last;
    logic [SOURCES-1:0] source_ordered;
    logic [SOURCES-1:0] source_pick;
    logic [SOURCES-1:0][2:0] class_pick;

    for (int source = 0; source < SOURCES; source++) begin
      logic [2:0] earliest;
      for (int class_code = 0; class_code < 3; class_code++) begin
        earliest[class_code] = ready[source][class_code];
        for (int other = 0; other < 3; other++) begin
          if (other != class_code) begin
            earliest[class_code] = earliest[class_code]
                                   & (~ready[source][other]
                                      | (position[source][class_code] < position[source][other])
                                      | (position[source][class_code] == position[source][other] & stepping[source][other]));
          end
        end
      end
      class_pick[source] = earliest & ~(earliest - 3'd1);
      source_request[source] = |ready[source];
      source_after_last[source] = 3'(source) >= last_source;
    end

    source_ordered = (|(source_request & source_after_last)) ? (source_request & source_after_last) : source_request;
    source_pick = source_ordered & ~(source_ordered - 8'd1);

    pick_valid = |source_request;
    pick_source = '0;
    pick_class = '0;
    pick_offset = '0;
    pick_index = '0;
    pick_ends = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      pick[source] = {3{source_pick[source]}} & class_pick[source];
      for (int class_code = 0; class_code < 3; class_code++) begin
        pick_source = pick_source | ({3{pick[source][class_code]}} & 3'(source));
        pick_class = pick_class | ({2{pick[source][class_code]}} & 2'(class_code));
        pick_offset = pick_offset | ({2{pick[source][class_code]}} & slot_offset[source][class_code]);
        pick_index = pick_index | ({5{pick[source][class_code]}} & next_tlp[source][class_code]);
        pick_ends = pick_ends | (pick[source][class_code] & ends[source][class_code]);
      end
    end
  end

  // A cursor picked again while in the release step takes the place the step moves it to
  assign pick_repeats = step_release & bit_of_class(pick[step_source], step_class);

  always_ff @(posedge clock) begin
    if (reset) begin
      step_valid <= 1'b0;
      last_source <= '0;
    end else begin
      step_valid <= pick_valid;
      if (pick_valid) begin
        last_source <= pick_source;
      end
    end
  end

  // The slot is also held one-hot, for a shallow select of its classes
  always_ff @(posedge clock) begin
    logic [1:0] offset;
    offset = pick_repeats ? step_offset + 2'(next_step) : pick_offset;
    step_source <= pick_source;
    step_class <= pick_class;
    step_offset <= offset;
    step_index <= pick_repeats ? next_index : pick_index;
    step_ends <= pick_repeats ? next_ends : pick_ends;
    step_standing <= ~pick_repeats | next_standing;
    for (int slot = 0; slot < SLOTS; slot++) begin
      step_slot_select[slot] <= {pick_source, offset} == 5'(slot);
    end
  end

  // Release step
  assign step_slot = {step_source, step_offset};

  always_comb begin
    step_classes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      step_classes = step_classes | ({64{step_slot_select[slot]}} & slot_classes[slot]);
    end
  end
  assign step_distance = step_offset - base[step_source];
  assign ahead_slot = {step_source, step_offset + 2'd1};
  assign ahead_standing = (step_distance != 2'd3) & slot_complete[ahead_slot] & bit_of_class(slot_has[ahead_slot], step_class);
  assign ahead_first = index_of_class(slot_first[ahead_slot], step_class);

  always_comb begin
    logic [31:0] match;
    logic [31:0] candidates;
    logic [31:0] adjacent;
    logic [31:0] behind;
    logic [31:0] continuing;
    logic [2:0]  posted_distance;
    logic [4:0]  posted_index;
    logic        same_frame;

    posted_distance = distance[step_source][CLASS_POSTED];
    posted_index = next_tlp[step_source][CLASS_POSTED];
    same_frame = {1'b0, step_distance} == posted_distance;

    // Later TLPs of the class
    match = class_match(step_classes, step_class);
    pair_index = step_index + 5'd1;
    for (int k = 0; k < TLPS_PER_FRAME; k++) begin
      logic [4:0] position;
      position = 5'(k);
      candidates[k] = match[k] & (position > step_index);
      adjacent[k] = position == pair_index;
      behind[k] = (step_class == CLASS_POSTED) | ({1'b0, step_distance} < posted_distance) | (same_frame & (position <= posted_index));
    end
    following = lowest_set(candidates);
    beyond = lowest_set(candidates & ~following);

    // The second TLP goes along only when it is the next TLP of the frame, so
    // that no TLP of another class is passed. It is then always in another
    // descriptor macro.
    pair = |(candidates & adjacent & behind);

    // A repeated pick may find its cursor no longer standing or no longer behind the posted one
    step_release = step_valid & step_standing & source_open[step_source]
                   & ((step_class == CLASS_POSTED) | ({1'b0, step_distance, step_index} <= {posted_distance, posted_index}));

    // Next cursor position
    continuing = pair ? beyond : following;
    next_step = ~|continuing;
    next_index = next_step ? ahead_first : index_of(continuing);
    next_ends = next_step ? bit_of_class(slot_first_ends[ahead_slot], step_class) : |(continuing & ends_class(match));
    next_standing = ~next_step | ahead_standing;
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int class_code = 0; class_code < 3; class_code++) begin
        release_update[source][class_code] = step_release & (step_source == 3'(source)) & (step_class == 2'(class_code));
      end
    end
  end

  // Descriptor read
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= step_release;
    end
  end

  always_ff @(posedge clock) begin
    read_class <= step_class;
    read_slot <= step_slot;
    read_index <= step_index;
    read_second <= pair;
    read_second_index <= pair_index;
  end

  // Descriptor reads, one macro for each TLP of a pair
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic first_here;
      first_here = read_index[1:0] == 2'(macro);
      descriptor_read_enable[macro] = read_valid & (first_here | (read_second & (read_second_index[1:0] == 2'(macro))));
      descriptor_read_address[macro] = {read_slot, first_here ? read_index[4:3] : read_second_index[4:3]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    data_class <= read_class;
    data_slot <= read_slot;
    data_first_bank <= slot_first_bank[read_slot];
    data_index <= read_index[2:0];
    data_second <= read_second;
    data_second_index <= read_second_index[2:0];
  end

  // Descriptor halves
  always_comb begin
    logic [63:0] word;
    word = descriptor_read_data[data_index[1:0]];
    descriptor[0] = data_index[2] ? word[63:32] : word[31:0];
    word = descriptor_read_data[data_second_index[1:0]];
    descriptor[1] = data_second_index[2] ? word[63:32] : word[31:0];
  end

  // Release toward the ordering engine
  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= data_valid;
    end
  end

  always_ff @(posedge clock) begin
    release_class <= data_class;
    release_second <= data_second;
    for (int lane = 0; lane < 2; lane++) begin
      release_entry[lane].slot <= data_slot;
      release_entry[lane].first_bank <= data_first_bank;
      release_entry[lane].first_unit <= descriptor[lane].first_unit;
      release_entry[lane].units <= descriptor[lane].units;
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

  always_ff @(posedge clock) begin
    if (checks_armed && !reset) begin
      release_from_complete_frame: assert (!step_release || slot_complete[step_slot]);
      release_of_own_class: assert (!step_release || slot_classes[step_slot][2*step_index +: 2] == step_class);
      release_pair_of_own_class: assert (!step_release || !pair || slot_classes[step_slot][2*pair_index +: 2] == step_class);
      descriptor_of_release_class: assert (!data_valid || descriptor[0].tlp_class == data_class);
      descriptor_pair_of_release_class: assert (!data_valid || !data_second || descriptor[1].tlp_class == data_class);
      descriptor_reserved_zero: assert (!data_valid || (descriptor[0].reserved == '0 && (!data_second || descriptor[1].reserved == '0)));
    end
  end

  // Posted TLPs of the source released first
  always_ff @(posedge clock) begin
    if (checks_armed && !reset && step_release && step_class != CLASS_POSTED) begin
      logic [4:0] last_index;
      last_index = pair ? pair_index : step_index;
      assert ({1'b0, step_distance} <= distance[step_source][CLASS_POSTED]);
      if ({1'b0, step_distance} == distance[step_source][CLASS_POSTED]) begin
        for (int k = 0; k < TLPS_PER_FRAME; k++) begin
          assert (5'(k) < next_tlp[step_source][CLASS_POSTED] || 5'(k) > last_index || slot_classes[step_slot][2*k +: 2] != CLASS_POSTED);
        end
      end
    end
  end

  // Frame change. When a step leaves its frame and the next frame is complete,
  // holds a TLP of the class and may be released, the source steps again in
  // the next cycle, so descriptors of the source arrive three cycles after the
  // step that left. A source closed in between is not judged.
  logic            leave_ready;
  logic [3:1]      leave_pending;
  logic [3:1][2:0] leave_source;

  assign leave_ready = step_release & step_ends & ahead_standing & queue_room[step_class]
                       & (position[step_source][step_class] <= position[step_source][CLASS_POSTED]);

  always_ff @(posedge clock) begin
    if (reset) begin
      leave_pending <= '0;
    end else begin
      leave_pending[1] <= leave_ready;
      leave_pending[2] <= leave_pending[1] & source_open[leave_source[1]];
      leave_pending[3] <= leave_pending[2];
    end
    leave_source <= {leave_source[2:1], step_source};
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !reset && leave_pending[3]) begin
      next_frame_within_three_cycles: assert (data_valid && data_slot[4:2] == leave_source[3]);
    end
  end
`endif

endmodule
