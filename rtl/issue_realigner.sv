// Issue realigner. The TLPs taken from the ordering engine are cut into rows of
// the reorder buffer, a row shared by neighbouring TLPs being kept once, and one
// row is read per cycle from the bank that is not being written. Rows return to
// three staging registers in stream order, except where a row in the busy bank
// was passed over for the one after it. A model of the staging registers runs
// three cycles ahead, at the read request, so the lanes of each beat, the
// register that takes each returning row and the permission to read are all
// decided knowing exactly which rows will be free.
module issue_realigner
  import rx_deaggregator_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  // TLPs from the ordering engine
  input  logic [1:0]       request_valid,
  input  logic [1:0][1:0]  request_class,
  input  tlp_entry_t [1:0] request_entry,
  output logic             request_ready,

  // Banks that the frame input writes in the next cycle
  input  logic [1:0]       write_bank_busy_next,

  // Reorder buffer read
  output logic             read_valid,
  output logic             read_bank,
  output logic [7:0]       read_address,
  input  logic [1023:0]    read_data,

  // TLPs whose last row has been read
  output logic [1:0]       tlp_done_valid,
  output logic [1:0][4:0]  tlp_done_slot,

  // East port
  output logic             issue_valid,
  output logic [1:0]       issue_start,
  output logic [1:0]       issue_end,
  output logic [3:0]       issue_class,
  output logic [1023:0]    issue_data
);

  // Six TLPs, so that the queue still holds two for the sequencer in the
  // cycle after request_ready has fallen
  localparam int TLP_DEPTH = 6;
  localparam int ENTRY_DEPTH = 4;
  localparam int STAGING_ROWS = 3;

  // A lane is named by the unit position of its last unit. A lane of two units
  // that ends at position 0 starts at position 3 of the row before.
  typedef struct packed {
    logic [1:0] position;
    logic       single;
    logic       start;
    logic       finish;
    logic [1:0] tlp_class;
  } lane_t;

  typedef struct packed {
    logic [1:0]  count;
    lane_t [2:0] lane;
  } lane_list_t;

  typedef struct packed {
    logic [3:0] first_row;
    logic [1:0] first_position;
    logic [3:0] last_row;
    logic [1:0] last_position;
    logic [1:0] tlp_class;
  } shape_t;

  // A TLP as queued, with the lanes of its first and last rows worked out
  typedef struct packed {
    logic [4:0] slot;
    logic       first_bank;
    logic [3:0] first_row;
    logic [3:0] last_row;
    logic       shares;
    logic       single_row;
    logic       two_rows;
    logic       odd_start;
    logic       late_start;
    logic [1:0] tlp_class;
    lane_list_t first_lanes;
    lane_list_t last_lanes;
  } tlp_t;

  // One row to read, with the lanes that end in it and its place in the stream
  typedef struct packed {
    logic [2:0] order;
    logic [4:0] slot;
    logic [3:0] row;
    logic       bank;
    lane_list_t lanes;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] row;
    logic [1:0] position;
  } unit_source_t;

  typedef struct packed {
    logic               valid;
    logic [1:0]         start;
    logic [1:0]         finish;
    logic [3:0]         lane_class;
    unit_source_t [3:0] unit;
  } beat_t;

  // Lanes of a TLP that end in one of its rows. There are three at most, in a
  // last row that holds a lane from the row before, one more lane and a lone
  // last unit.
  function automatic lane_list_t lanes_in_row(input shape_t tlp, input logic [3:0] row);
    lane_list_t lanes;
    logic       first_row;
    logic       second_row;
    logic       last_row;
    lanes = '0;
    first_row = row == tlp.first_row;
    second_row = row == tlp.first_row + 4'd1;
    last_row = row == tlp.last_row;
    for (int index = 0; index < 4; index++) begin
      logic [1:0] position;
      logic       in_range;
      logic       odd_offset;
      logic       last_unit;
      lane_t      lane;
      position = 2'(index);
      in_range = (!first_row || position >= tlp.first_position) && (!last_row || position <= tlp.last_position);
      odd_offset = position[0] != tlp.first_position[0];
      last_unit = last_row && position == tlp.last_position;
      lane.position = position;
      lane.single = last_unit && !odd_offset;
      lane.start = lane.single ? first_row && position == tlp.first_position
                               : (first_row && {1'b0, position} == {1'b0, tlp.first_position} + 3'd1) || (second_row && position == 2'd0 && tlp.first_position == 2'd3);
      lane.finish = last_unit;
      lane.tlp_class = tlp.tlp_class;
      if (in_range && (odd_offset || last_unit)) begin
        lanes.lane[lanes.count] = lane;
        lanes.count = lanes.count + 2'd1;
      end
    end
    return lanes;
  endfunction

  // A row between the first and the last: two lanes, the first of them the
  // start of the TLP when it began at position 3 of the row before
  function automatic lane_list_t middle_lanes(input logic odd_start, input logic late_start, input logic [1:0] tlp_class);
    lane_list_t lanes;
    lanes = '0;
    lanes.count = 2'd2;
    lanes.lane[0].position = odd_start ? 2'd0 : 2'd1;
    lanes.lane[0].start = late_start;
    lanes.lane[0].tlp_class = tlp_class;
    lanes.lane[1].position = odd_start ? 2'd2 : 2'd3;
    lanes.lane[1].tlp_class = tlp_class;
    return lanes;
  endfunction

  // Index 3 only ever names an unused lane
  function automatic lane_t lane_at(input lane_t [2:0] lanes, input logic [1:0] index);
    return index == 2'd0 ? lanes[0] : index == 2'd1 ? lanes[1] : lanes[2];
  endfunction

  // The caller keeps the sum within three lanes
  function automatic lane_list_t append_lanes(input lane_list_t earlier, input lane_list_t later);
    lane_list_t lanes;
    lanes = earlier;
    lanes.count = earlier.count + later.count;
    for (int index = 0; index < 3; index++) begin
      if (2'(index) >= earlier.count) begin
        lanes.lane[index] = lane_at(later.lane, 2'(index) - earlier.count);
      end
    end
    return lanes;
  endfunction

  function automatic logic straddles(input logic single, input logic [1:0] position);
    return !single && position == 2'd0;
  endfunction

  // TLP queue pointers, modulo six
  function automatic logic [2:0] tlp_pointer_after(input logic [2:0] pointer, input logic [1:0] count);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(count);
    return sum >= 4'(TLP_DEPTH) ? 3'(sum - 4'(TLP_DEPTH)) : 3'(sum);
  endfunction

  // The select is written out, so that the two pointer codes above five read
  // as zero rather than as an undefined entry
  function automatic tlp_t tlp_at(input tlp_t [TLP_DEPTH-1:0] queue, input logic [2:0] pointer);
    tlp_t tlp;
    tlp = '0;
    for (int entry = 0; entry < TLP_DEPTH; entry++) begin
      tlp = tlp | ({$bits(tlp_t){pointer == 3'(entry)}} & queue[entry]);
    end
    return tlp;
  endfunction

  function automatic logic [1:0] index_of(input logic [STAGING_ROWS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int row = 0; row < STAGING_ROWS; row++) begin
      index = index | ({2{one_hot[row]}} & 2'(row));
    end
    return index;
  endfunction

  // Intake
  tlp_t [1:0] request_tlp;
  logic       last_taken_valid;
  logic [4:0] last_taken_slot;
  logic [3:0] last_taken_row;
  logic [1:0] tlp_taken;

  // TLP queue
  tlp_t [TLP_DEPTH-1:0] tlp_queue;
  logic [2:0]           tlp_read_pointer;
  logic [2:0]           tlp_write_pointer;
  logic [2:0]           tlp_count;
  logic [2:0]           tlp_count_next;
  logic [1:0]           tlp_consumed;

  // Sequencer
  tlp_t       head;
  tlp_t       second;
  logic       head_valid;
  logic       second_valid;
  logic       head_started;
  logic [3:0] head_row;
  logic       head_at_second;
  logic       head_at_last;
  logic       head_match;
  logic       head_merge_lanes;
  logic       head_merge;
  logic [3:0] head_create_row;
  logic       head_create_last;
  logic       head_create;
  logic       head_finished;
  lane_list_t head_create_lanes;
  logic [2:0] after_count;
  logic       second_match;
  logic       second_merge_lanes;
  logic       second_merge;
  logic       second_create;
  logic       second_finished;
  logic       second_started;
  lane_list_t second_create_lanes;
  logic       tail_append;
  lane_list_t tail_lanes_next;
  logic       entry_create;
  entry_t     new_entry;

  // Newest row of the stream, shared with the next TLP while it is fresh
  logic       tail_valid;
  lane_list_t tail_lanes;
  logic       tail_sealed;
  logic       tail_stale;
  logic [1:0] tail_staged_row;
  logic [2:0] next_order;

  // Entry queue
  entry_t [ENTRY_DEPTH-1:0] entry_queue;
  logic [1:0]               entry_read_pointer;
  logic [1:0]               entry_write_pointer;
  logic [1:0]               tail_index;
  logic [2:0]               entry_count;
  logic                     entry_room;
  logic [1:0]               entry_popped;

  // Reader
  entry_t first_entry;
  entry_t second_entry;
  logic   first_present;
  logic   second_present;
  logic   first_is_tail;
  logic   second_is_tail;
  logic   first_bank_busy;
  logic   read_ahead;
  logic   read_first;
  logic   read_second;
  logic   read_go;
  entry_t read_entry;
  logic   tail_read;

  // Staging model
  logic [STAGING_ROWS-1:0]       staged_valid;
  logic [STAGING_ROWS-1:0][2:0]  staged_order;
  logic [STAGING_ROWS-1:0][4:0]  staged_slot;
  lane_list_t [STAGING_ROWS-1:0] staged_lanes;
  logic [STAGING_ROWS-1:0]       staged_free;
  logic [STAGING_ROWS-1:0]       staging_available;
  logic [STAGING_ROWS-1:0]       allocate;
  logic                          staging_room;

  // Lane schedule
  logic [2:0]              pointer_order;
  logic [1:0]              pointer_lane;
  logic [1:0]              pointer_lane_next;
  logic [STAGING_ROWS-1:0] hit_previous;
  logic [STAGING_ROWS-1:0] hit_current;
  logic [STAGING_ROWS-1:0] hit_next;
  logic [STAGING_ROWS-1:0] hit_after;
  lane_list_t              current_lanes;
  lane_list_t              next_lanes;
  lane_list_t              after_lanes;
  logic [4:0]              current_slot;
  logic [4:0]              next_slot;
  logic                    current_present;
  logic                    next_present;
  logic                    after_present;
  logic                    current_open;
  logic                    next_open;
  logic [1:0]              previous_index;
  logic [1:0]              current_index;
  logic [1:0]              next_index;
  lane_t                   lane0;
  lane_t                   lane1;
  logic                    lane0_valid;
  logic                    second_in_current;
  logic                    lane1_valid;
  logic                    issue_first;
  logic                    issue_second;
  logic [1:0]              lane1_index;
  logic [4:0]              lane1_slot;
  logic [2:0]              lane_after;
  logic                    take_next;
  logic                    skip_next;
  logic                    leave_current;
  logic                    successor_present;
  lane_list_t              successor_lanes;
  logic                    successor_ready;
  beat_t                   beat;

  // Pipelines behind the read request
  beat_t [1:0]                    beat_delay;
  logic [1:0]                     fill_valid;
  logic [1:0][1:0]                fill_row;
  logic [STAGING_ROWS-1:0]        staging_write;
  logic [3:0][STAGING_ROWS*4-1:0] unit_select;
  logic                           select_valid;
  logic [1:0]                     select_start;
  logic [1:0]                     select_finish;
  logic [3:0]                     select_class;

  // Rows, lane lists and sharing are worked out before a TLP is queued
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [5:0] last_unit;
      shape_t     shape;
      last_unit = request_entry[lane].first_unit + request_entry[lane].units - 6'd1;
      shape.first_row = request_entry[lane].first_unit[5:2];
      shape.first_position = request_entry[lane].first_unit[1:0];
      shape.last_row = last_unit[5:2];
      shape.last_position = last_unit[1:0];
      shape.tlp_class = request_class[lane];
      request_tlp[lane].slot = request_entry[lane].slot;
      request_tlp[lane].first_bank = request_entry[lane].first_bank;
      request_tlp[lane].first_row = shape.first_row;
      request_tlp[lane].last_row = shape.last_row;
      request_tlp[lane].single_row = shape.first_row == shape.last_row;
      request_tlp[lane].two_rows = shape.first_row + 4'd1 == shape.last_row;
      request_tlp[lane].odd_start = shape.first_position[0];
      request_tlp[lane].late_start = shape.first_position == 2'd3;
      request_tlp[lane].tlp_class = shape.tlp_class;
      request_tlp[lane].first_lanes = lanes_in_row(shape, shape.first_row);
      request_tlp[lane].last_lanes = lanes_in_row(shape, shape.last_row);
    end
    request_tlp[0].shares = last_taken_valid && last_taken_slot == request_tlp[0].slot && last_taken_row == request_tlp[0].first_row;
    request_tlp[1].shares = request_tlp[0].slot == request_tlp[1].slot && request_tlp[0].last_row == request_tlp[1].first_row;
  end

  // Lane 1 is only ever offered together with lane 0
  assign tlp_taken = request_ready ? 2'(request_valid[0]) + 2'(request_valid[1]) : 2'd0;
  assign tlp_count_next = tlp_count + 3'(tlp_taken) - 3'(tlp_consumed);

  always_ff @(posedge clock) begin
    if (reset) begin
      last_taken_valid <= 1'b0;
    end else if (request_ready && request_valid[0]) begin
      last_taken_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (request_ready && request_valid[0]) begin
      last_taken_slot <= request_valid[1] ? request_tlp[1].slot : request_tlp[0].slot;
      last_taken_row <= request_valid[1] ? request_tlp[1].last_row : request_tlp[0].last_row;
    end
  end

  always_ff @(posedge clock) begin
    if (request_ready && request_valid[0]) begin
      tlp_queue[tlp_write_pointer] <= request_tlp[0];
    end
    if (request_ready && request_valid[1]) begin
      tlp_queue[tlp_pointer_after(tlp_write_pointer, 2'd1)] <= request_tlp[1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tlp_read_pointer <= '0;
      tlp_write_pointer <= '0;
      tlp_count <= '0;
      request_ready <= 1'b0;
    end else begin
      tlp_read_pointer <= tlp_pointer_after(tlp_read_pointer, tlp_consumed);
      tlp_write_pointer <= tlp_pointer_after(tlp_write_pointer, tlp_taken);
      tlp_count <= tlp_count_next;
      request_ready <= (tlp_count_next <= 3'(TLP_DEPTH - 2));
    end
  end

  // Head TLP: share its first row with the newest row, then create one row
  assign head = tlp_at(tlp_queue, tlp_read_pointer);
  assign second = tlp_at(tlp_queue, tlp_pointer_after(tlp_read_pointer, 2'd1));
  assign head_valid = tlp_count != 3'd0;
  assign second_valid = tlp_count > 3'd1;
  assign entry_room = entry_count != 3'(ENTRY_DEPTH);

  // The newest row is shared until one cycle after its read, and the schedule
  // holds at it meanwhile. The limit also keeps a TLP that arrives long after
  // the read from using row data whose slot may have been refilled since.
  always_comb begin
    head_match = head_valid && head.shares && !head_started && tail_valid && !tail_stale;
    head_merge_lanes = head_match && head.first_lanes.count != 2'd0 && 3'(tail_lanes.count) + 3'(head.first_lanes.count) <= 3'd3;
    head_merge = head_match && (head.first_lanes.count == 2'd0 || head_merge_lanes);
    head_create = head_valid && entry_room && !(head_merge && head.single_row);
    if (head_started) begin
      head_create_row = head_row;
      head_create_last = head_at_last;
      head_create_lanes = head_at_last ? head.last_lanes : middle_lanes(head.odd_start, head_at_second && head.late_start, head.tlp_class);
    end else if (head_merge) begin
      head_create_row = head.first_row + 4'd1;
      head_create_last = head.two_rows;
      head_create_lanes = head.two_rows ? head.last_lanes : middle_lanes(head.odd_start, head.late_start, head.tlp_class);
    end else begin
      head_create_row = head.first_row;
      head_create_last = head.single_row;
      head_create_lanes = head.first_lanes;
    end
    head_finished = (head_merge && head.single_row) || (head_create && head_create_last);
  end

  // Second TLP, taken in the same cycle once the head is finished
  always_comb begin
    after_count = head_create ? 3'(head_create_lanes.count) : 3'(tail_lanes.count) + (head_merge_lanes ? 3'(head.first_lanes.count) : 3'd0);
    second_match = head_finished && second_valid && second.shares && (head_create || !tail_stale);
    second_merge_lanes = second_match && second.first_lanes.count != 2'd0 && after_count + 3'(second.first_lanes.count) <= 3'd3;
    second_merge = second_match && (second.first_lanes.count == 2'd0 || second_merge_lanes);
    second_create = head_finished && second_valid && !head_create && entry_room && !(second_merge && second.single_row);
    second_finished = (second_merge && second.single_row) || (second_create && (second_merge ? second.two_rows : second.single_row));
    second_started = (second_merge || second_create) && !second_finished;
    if (second_merge) begin
      second_create_lanes = second.two_rows ? second.last_lanes : middle_lanes(second.odd_start, second.late_start, second.tlp_class);
    end else begin
      second_create_lanes = second.first_lanes;
    end
  end

  assign tlp_consumed = 2'(head_finished) + 2'(second_finished);

  // Lanes added to the newest row, in the queue or already in the staging model
  assign tail_index = entry_write_pointer - 2'd1;
  assign tail_append = head_merge_lanes || (second_merge_lanes && !head_create);

  always_comb begin
    tail_lanes_next = tail_lanes;
    if (head_merge_lanes) begin
      tail_lanes_next = append_lanes(tail_lanes_next, head.first_lanes);
    end
    if (second_merge_lanes && !head_create) begin
      tail_lanes_next = append_lanes(tail_lanes_next, second.first_lanes);
    end
  end

  // New row
  assign entry_create = head_create || second_create;

  always_comb begin
    new_entry.order = next_order;
    if (head_create) begin
      new_entry.slot = head.slot;
      new_entry.row = head_create_row;
      new_entry.bank = head.first_bank ^ head_create_row[0];
      new_entry.lanes = second_merge_lanes ? append_lanes(head_create_lanes, second.first_lanes) : head_create_lanes;
    end else begin
      new_entry.slot = second.slot;
      new_entry.row = second.first_row + 4'(second_merge);
      new_entry.bank = second.first_bank ^ second.first_row[0] ^ second_merge;
      new_entry.lanes = second_create_lanes;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_started <= 1'b0;
    end else if (head_finished) begin
      head_started <= second_started;
    end else if (head_merge || head_create) begin
      head_started <= 1'b1;
    end
  end

  // Next row of a TLP that is under way
  always_ff @(posedge clock) begin
    if (head_finished) begin
      head_row <= second.first_row + 4'd1 + 4'(second_merge && second_create);
      head_at_second <= !(second_merge && second_create);
      head_at_last <= second_merge && second_create ? second.last_row == second.first_row + 4'd2 : second.two_rows;
    end else if (head_merge || head_create) begin
      head_row <= head_create_row + 4'(head_create);
      head_at_second <= !head_started && (head_merge ^ head_create);
      head_at_last <= head_create_row + 4'(head_create) == head.last_row;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tail_valid <= 1'b0;
      tail_sealed <= 1'b0;
      tail_stale <= 1'b0;
      next_order <= '0;
    end else if (entry_create) begin
      tail_valid <= 1'b1;
      tail_sealed <= 1'b0;
      tail_stale <= 1'b0;
      next_order <= next_order + 3'd1;
    end else begin
      tail_sealed <= tail_sealed || tail_read;
      tail_stale <= tail_sealed;
    end
  end

  always_ff @(posedge clock) begin
    if (entry_create) begin
      tail_lanes <= new_entry.lanes;
    end else if (tail_append) begin
      tail_lanes <= tail_lanes_next;
    end
  end

  always_ff @(posedge clock) begin
    if (tail_read) begin
      tail_staged_row <= index_of(allocate);
    end
  end

  // Entry queue
  always_ff @(posedge clock) begin
    if (entry_create) begin
      entry_queue[entry_write_pointer] <= new_entry;
    end
    if (tail_append && !tail_sealed) begin
      entry_queue[tail_index].lanes <= tail_lanes_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_read_pointer <= '0;
      entry_write_pointer <= '0;
      entry_count <= '0;
      read_ahead <= 1'b0;
    end else begin
      entry_read_pointer <= entry_read_pointer + entry_popped;
      entry_write_pointer <= entry_write_pointer + 2'(entry_create);
      entry_count <= entry_count + 3'(entry_create) - 3'(entry_popped);
      read_ahead <= read_second || (read_ahead && !read_first);
    end
  end

  // The reader takes the oldest row, or the one after it when the oldest is in
  // the busy bank. The oldest row is then read next, and nothing else before it.
  assign first_entry = entry_queue[entry_read_pointer];
  assign second_entry = entry_queue[entry_read_pointer + 2'd1];
  assign first_present = entry_count != 3'd0;
  assign second_present = entry_count > 3'd1 && !read_ahead;
  assign first_is_tail = entry_read_pointer == tail_index;
  assign second_is_tail = entry_read_pointer + 2'd1 == tail_index;
  assign first_bank_busy = write_bank_busy_next[first_entry.bank];
  assign read_first = first_present && !first_bank_busy && staging_room;
  assign read_second = first_present && first_bank_busy && second_present && !write_bank_busy_next[second_entry.bank] && staging_room;
  assign read_go = read_first || read_second;
  assign read_entry = read_first ? first_entry : second_entry;
  assign entry_popped = read_first ? 2'd1 + 2'(read_ahead) : 2'd0;
  assign tail_read = (read_first && first_is_tail) || (read_second && second_is_tail);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  always_ff @(posedge clock) begin
    if (read_go) begin
      read_bank <= read_entry.bank;
      read_address <= {read_entry.slot, read_entry.row[3:1]};
    end
  end

  // Staging rows by stream order, three cycles ahead of the real ones
  always_comb begin
    for (int row = 0; row < STAGING_ROWS; row++) begin
      hit_previous[row] = staged_valid[row] && staged_order[row] == pointer_order - 3'd1;
      hit_current[row] = staged_valid[row] && staged_order[row] == pointer_order;
      hit_next[row] = staged_valid[row] && staged_order[row] == pointer_order + 3'd1;
      hit_after[row] = staged_valid[row] && staged_order[row] == pointer_order + 3'd2;
    end
  end

  always_comb begin
    current_lanes = '0;
    next_lanes = '0;
    after_lanes = '0;
    current_slot = '0;
    next_slot = '0;
    for (int row = 0; row < STAGING_ROWS; row++) begin
      current_lanes = current_lanes | ({$bits(lane_list_t){hit_current[row]}} & staged_lanes[row]);
      next_lanes = next_lanes | ({$bits(lane_list_t){hit_next[row]}} & staged_lanes[row]);
      after_lanes = after_lanes | ({$bits(lane_list_t){hit_after[row]}} & staged_lanes[row]);
      current_slot = current_slot | ({5{hit_current[row]}} & staged_slot[row]);
      next_slot = next_slot | ({5{hit_next[row]}} & staged_slot[row]);
    end
  end

  assign current_present = |hit_current;
  assign next_present = |hit_next;
  assign after_present = |hit_after;
  assign current_open = tail_valid && !tail_stale && pointer_order + 3'd1 == next_order;
  assign next_open = tail_valid && !tail_stale && pointer_order + 3'd2 == next_order;
  assign previous_index = index_of(hit_previous);
  assign current_index = index_of(hit_current);
  assign next_index = index_of(hit_next);

  // A beat takes the next two lanes, or a lone lane that ends its TLP. A lane
  // that does not end its TLP never goes out without its continuation beside it.
  assign lane0 = lane_at(current_lanes.lane, pointer_lane);
  assign lane0_valid = current_present && pointer_lane < current_lanes.count;
  assign second_in_current = 3'(pointer_lane) + 3'd1 < 3'(current_lanes.count);
  assign lane1 = second_in_current ? lane_at(current_lanes.lane, pointer_lane + 2'd1) : next_lanes.lane[0];
  assign lane1_valid = second_in_current || (next_present && next_lanes.count != 2'd0);
  assign issue_first = lane0_valid && (lane1_valid || lane0.finish);
  assign issue_second = issue_first && lane1_valid;
  assign lane1_index = second_in_current ? current_index : next_index;
  assign lane1_slot = second_in_current ? current_slot : next_slot;

  // The pointer stays on a finished row while that row may still take lanes
  assign lane_after = 3'(pointer_lane) + 3'(issue_first) + 3'(issue_second && second_in_current);
  assign take_next = issue_second && !second_in_current;
  assign skip_next = take_next && next_lanes.count == 2'd1 && !next_open;
  assign leave_current = !take_next && current_present && lane_after >= 3'(current_lanes.count) && !current_open;

  always_comb begin
    if (take_next) begin
      pointer_lane_next = skip_next ? 2'd0 : 2'd1;
    end else if (leave_current) begin
      pointer_lane_next = 2'd0;
    end else begin
      pointer_lane_next = 2'(lane_after);
    end
  end

  // A row is free once the schedule has passed it and the row after it, when
  // present, no longer needs its last unit
  always_comb begin
    successor_present = current_present;
    successor_lanes = current_lanes;
    if (skip_next) begin
      successor_present = after_present;
      successor_lanes = after_lanes;
    end else if (take_next || leave_current) begin
      successor_present = next_present;
      successor_lanes = next_lanes;
    end
    successor_ready = successor_present && (successor_lanes.count == 2'd0 || !straddles(successor_lanes.lane[0].single, successor_lanes.lane[0].position) || pointer_lane_next != 2'd0);
  end

  assign staged_free = (hit_previous & {STAGING_ROWS{take_next || leave_current || successor_ready}})
                     | (hit_current & {STAGING_ROWS{skip_next || ((take_next || leave_current) && successor_ready)}})
                     | (hit_next & {STAGING_ROWS{skip_next && successor_ready}});
  assign staging_available = ~staged_valid | staged_free;
  assign staging_room = |staging_available;
  assign allocate = staging_available & ~(staging_available - 3'd1);

  always_ff @(posedge clock) begin
    if (reset) begin
      staged_valid <= '0;
      pointer_order <= '0;
      pointer_lane <= 2'd0;
    end else begin
      staged_valid <= (staged_valid & ~staged_free) | ({STAGING_ROWS{read_go}} & allocate);
      pointer_order <= pointer_order + 3'(take_next || leave_current) + 3'(skip_next);
      pointer_lane <= pointer_lane_next;
    end
  end

  always_ff @(posedge clock) begin
    for (int row = 0; row < STAGING_ROWS; row++) begin
      if (read_go && allocate[row]) begin
        staged_order[row] <= read_entry.order;
        staged_slot[row] <= read_entry.slot;
        staged_lanes[row] <= tail_read && tail_append ? tail_lanes_next : read_entry.lanes;
      end
      if (tail_append && tail_sealed && tail_staged_row == 2'(row)) begin
        staged_lanes[row] <= tail_lanes_next;
      end
    end
  end

  // Unit sources of the beat
  always_comb begin
    beat = '0;
    beat.valid = issue_first;
    beat.start = {issue_second && lane1.start, issue_first && lane0.start};
    beat.finish = {issue_second && lane1.finish, issue_first && lane0.finish};
    beat.lane_class = {issue_second ? lane1.tlp_class : 2'd0, issue_first ? lane0.tlp_class : 2'd0};

    beat.unit[0].valid = issue_first;
    beat.unit[0].row = straddles(lane0.single, lane0.position) ? previous_index : current_index;
    beat.unit[0].position = lane0.single ? lane0.position : lane0.position - 2'd1;
    beat.unit[1].valid = issue_first && !lane0.single;
    beat.unit[1].row = current_index;
    beat.unit[1].position = lane0.position;

    beat.unit[2].valid = issue_second;
    beat.unit[2].row = straddles(lane1.single, lane1.position) ? current_index : lane1_index;
    beat.unit[2].position = lane1.single ? lane1.position : lane1.position - 2'd1;
    beat.unit[3].valid = issue_second && !lane1.single;
    beat.unit[3].row = lane1_index;
    beat.unit[3].position = lane1.position;
  end

  // Rows are read by now, and the release engine may reuse their slots
  always_ff @(posedge clock) begin
    if (reset) begin
      tlp_done_valid <= '0;
    end else begin
      tlp_done_valid[0] <= beat.finish[0] || beat.finish[1];
      tlp_done_valid[1] <= beat.finish[0] && beat.finish[1];
    end
  end

  always_ff @(posedge clock) begin
    tlp_done_slot[0] <= beat.finish[0] ? current_slot : lane1_slot;
    tlp_done_slot[1] <= lane1_slot;
  end

  // Delay to the cycle in which the rows are in the staging registers
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_delay <= '0;
      fill_valid <= '0;
      staging_write <= '0;
    end else begin
      beat_delay[0] <= beat;
      beat_delay[1] <= beat_delay[0];
      fill_valid[0] <= read_go;
      fill_valid[1] <= fill_valid[0];
      for (int row = 0; row < STAGING_ROWS; row++) begin
        staging_write[row] <= fill_valid[1] && fill_row[1] == 2'(row);
      end
    end
  end

  always_ff @(posedge clock) begin
    fill_row[0] <= index_of(allocate);
    fill_row[1] <= fill_row[0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      unit_select <= '0;
      select_valid <= 1'b0;
      select_start <= '0;
      select_finish <= '0;
      select_class <= '0;
    end else begin
      for (int unit = 0; unit < 4; unit++) begin
        unit_select[unit] <= beat_delay[1].unit[unit].valid ? (STAGING_ROWS*4)'(1) << {beat_delay[1].unit[unit].row, beat_delay[1].unit[unit].position} : '0;
      end
      select_valid <= beat_delay[1].valid;
      select_start <= beat_delay[1].start;
      select_finish <= beat_delay[1].finish;
      select_class <= beat_delay[1].lane_class;
    end
  end

  realigner_staging #(
    .ROWS (STAGING_ROWS)
  ) u_staging (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .read_data    (read_data),
    .write_enable (staging_write),
    .unit_select  (unit_select),
    .issue_data   (issue_data)
  );

  // Issue registers. They hold the complement, like the issue data, so that
  // the scan flops' inverted output drives each port buffer directly.
  logic       issue_valid_complement;
  logic [1:0] issue_start_complement;
  logic [1:0] issue_end_complement;
  logic [3:0] issue_class_complement;

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_valid_complement <= 1'b1;
      issue_start_complement <= '1;
      issue_end_complement <= '1;
      issue_class_complement <= '1;
    end else begin
      issue_valid_complement <= ~select_valid;
      issue_start_complement <= ~select_start;
      issue_end_complement <= ~select_finish;
      issue_class_complement <= ~select_class;
    end
  end

  assign issue_valid = ~issue_valid_complement;
  assign issue_start = ~issue_start_complement;
  assign issue_end = ~issue_end_complement;
  assign issue_class = ~issue_class_complement;

endmodule
