// Splits each accepted frame into its TLPs and writes one descriptor per TLP.
// The decode stage sizes a TLP at all four unit positions of a beat and works
// out which later units would then also hold a start. The walk stage carries
// the next start from beat to beat by selecting among those chains, so its
// loop closes in one cycle. Below four starts per beat a 32-entry FIFO sits
// between the walk and the descriptor store.
module boundary_tracker
  import rx_deaggregator_pkg::*;
#(
  parameter int STARTS_PER_BEAT = 4
) (
  input  logic          clock,
  input  logic          reset,
  // Only the descriptor FIFO has gated registers, and it exists below four starts per beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  // Accepted beats from the frame input; beat_cut ends the frame in progress as malformed
  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic          beat_error,
  input  logic          beat_cut,
  input  logic [3:0]    beat_index,
  input  logic [4:0]    beat_slot,
  input  logic          beat_first_bank,
  input  logic [1023:0] beat_data,

  // Descriptor writes; lane m carries TLP indices equal to m modulo 4
  output logic [3:0]        descriptor_write_valid,
  output logic [3:0][4:0]   descriptor_write_slot,
  output logic [3:0][4:0]   descriptor_write_index,
  output descriptor_t [3:0] descriptor_write_data,

  // Complete frame, after its last descriptor write
  output logic        frame_done_valid,
  output logic [4:0]  frame_done_slot,
  output logic [5:0]  frame_done_tlps,
  output logic [63:0] frame_done_classes,
  output logic        frame_done_first_bank,

  // Malformed or overflowing frame
  output logic        frame_drop_valid,
  output logic [4:0]  frame_drop_slot,
  output logic        count_malformed,
  output logic        count_overflow
);

  // Marks the classes above a frame's TLP count
  localparam logic [1:0] CLASS_NONE = 2'd3;

  // Sizes above 64 units are held at 64. Such a TLP can never fit in a frame,
  // and 64 units are enough to carry it past the frame's last unit.
  function automatic logic [6:0] tlp_units(
    input logic       has_data,
    input logic       four_dword_header,
    input logic       digest,
    input logic [9:0] length
  );
    logic [10:0] payload;
    logic [10:0] dwords;
    logic [10:0] units;

    payload = 11'd0;
    if (has_data) begin
      payload = (length == 10'd0) ? 11'd1024 : {1'b0, length};
    end
    dwords = payload + 11'd3 + {10'd0, four_dword_header} + {10'd0, digest};
    units = (dwords + 11'd7) >> 3;
    return (units > 11'd64) ? 7'd64 : units[6:0];
  endfunction

  function automatic logic [1:0] tlp_class(input logic has_data, input logic [4:0] tlp_type);
    if (tlp_type[4:3] == 2'b10 || (tlp_type == 5'b00000 && has_data)) begin
      return CLASS_POSTED;
    end
    if (tlp_type[4:1] == 4'b0101) begin
      return CLASS_COMPLETION;
    end
    return CLASS_NONPOSTED;
  endfunction

  // Decode
  logic [3:0][6:0] unit_size;
  logic [3:0][1:0] unit_class;
  logic [3:1]      chain_from_0;
  logic [3:2]      chain_from_1;
  logic            chain_from_2;

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      logic [4:0] tlp_type;
      logic       has_data;
      logic       four_dword_header;
      logic       digest;
      logic [9:0] length;

      tlp_type = beat_data[unit*UNIT_BITS +: 5];
      four_dword_header = beat_data[unit*UNIT_BITS + 5];
      has_data = beat_data[unit*UNIT_BITS + 6];
      digest = beat_data[unit*UNIT_BITS + 23];
      length = {beat_data[unit*UNIT_BITS + 16 +: 2], beat_data[unit*UNIT_BITS + 24 +: 8]};
      unit_size[unit] = tlp_units(has_data, four_dword_header, digest, length);
      unit_class[unit] = tlp_class(has_data, tlp_type);
    end
  end

  // Later starts in the beat when a TLP starts at unit 0, 1 or 2
  assign chain_from_2 = unit_size[2] == 7'd1;
  assign chain_from_1[2] = unit_size[1] == 7'd1;
  assign chain_from_1[3] = unit_size[1] == 7'd2 || (unit_size[1] == 7'd1 && chain_from_2);
  assign chain_from_0[1] = unit_size[0] == 7'd1;
  assign chain_from_0[2] = unit_size[0] == 7'd2 || (unit_size[0] == 7'd1 && chain_from_1[2]);
  assign chain_from_0[3] = unit_size[0] == 7'd3
                        || (unit_size[0] == 7'd1 && chain_from_1[3])
                        || (unit_size[0] == 7'd2 && chain_from_2);

  // Decode registers
  logic            decode_valid;
  logic            decode_cut;
  logic            decode_first;
  logic            decode_last;
  logic            decode_error;
  logic [3:0]      decode_index;
  logic [4:0]      decode_slot;
  logic            decode_first_bank;
  logic [5:0]      decode_count;
  logic            decode_count_ok;
  logic [3:0][6:0] decode_size;
  logic [3:0][1:0] decode_class;
  logic [3:1]      decode_chain_from_0;
  logic [3:2]      decode_chain_from_1;
  logic            decode_chain_from_2;

  always_ff @(posedge clock) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_cut <= 1'b0;
    end else begin
      decode_valid <= beat_valid;
      decode_cut <= beat_cut;
    end
    decode_first <= beat_first;
    decode_last <= beat_last;
    decode_error <= beat_error;
    decode_index <= beat_index;
    decode_slot <= beat_slot;
    decode_first_bank <= beat_first_bank;
    decode_count <= beat_data[29:24];
    decode_count_ok <= beat_data[29:24] != 6'd0 && beat_data[29:24] <= 6'd32;
    decode_size <= unit_size;
    decode_class <= unit_class;
    decode_chain_from_0 <= chain_from_0;
    decode_chain_from_1 <= chain_from_1;
    decode_chain_from_2 <= chain_from_2;
  end

  // Walk state. next_start counts units from the start of the coming beat to
  // the next TLP start, or to the end of the last TLP once all have started.
  logic [6:0]  next_start;
  logic [5:0]  tlps_left;
  logic [5:0]  tlp_index;
  logic        frame_bad;
  logic [4:0]  frame_slot;
  logic [4:0]  held_index;
  logic [13:0] held_descriptor;

  logic [6:0] start_in;
  logic [5:0] left_in;
  logic [5:0] index_in;
  logic       bad_in;

  assign start_in = decode_first ? 7'd1 : next_start;
  assign left_in = decode_first ? decode_count : tlps_left;
  assign index_in = decode_first ? 6'd0 : tlp_index;
  assign bad_in = decode_first ? !decode_count_ok : frame_bad;

  // Starts in this beat. A unit's rank among the chain's starts decides
  // whether the frame still has a TLP for it, so nothing here waits on a sum
  // of the units taken before it.
  logic            starting;
  logic [3:0]      chain;
  logic [3:0][1:0] rank;
  logic [2:0]      chain_count;
  logic            all_started;
  logic [3:0]      take;
  logic [2:0]      take_count;
  logic [1:0]      last_unit;
  logic [3:0][6:0] unit_next;
  logic [3:0]      unit_short;

  assign starting = start_in < 7'd4 && left_in != 6'd0;

  always_comb begin
    case (start_in[1:0])
      2'd0: chain = {decode_chain_from_0, 1'b1};
      2'd1: chain = {decode_chain_from_1, 2'b10};
      2'd2: chain = {decode_chain_from_2, 3'b100};
      default: chain = 4'b1000;
    endcase
  end

  always_comb begin
    chain_count = 3'd0;
    for (int unit = 0; unit < 4; unit++) begin
      rank[unit] = chain_count[1:0];
      chain_count = chain_count + {2'd0, chain[unit]};
    end
  end

  assign all_started = left_in <= {3'd0, chain_count};
  assign take_count = !starting ? 3'd0 : all_started ? left_in[2:0] : chain_count;

  always_comb begin
    last_unit = 2'd0;
    for (int unit = 0; unit < 4; unit++) begin
      take[unit] = starting && chain[unit] && {4'd0, rank[unit]} < left_in;
      if (take[unit]) begin
        last_unit = 2'(unit);
      end
      unit_next[unit] = decode_size[unit] + 7'(unit) - 7'd4;
      unit_short[unit] = decode_size[unit] + 7'(unit) <= 7'd4;
    end
  end

  // Frame end
  logic [5:0] left_out;
  logic [5:0] index_out;
  logic       final_here;
  logic       finished;
  logic       good_end;
  logic       malformed_end;
  logic       use_held;

  assign left_out = left_in - {3'd0, take_count};
  assign index_out = index_in + {3'd0, take_count};
  assign final_here = starting && all_started;
  assign finished = (final_here || left_in == 6'd0) && (starting ? unit_short[last_unit] : start_in <= 7'd4);
  assign good_end = decode_last && !decode_error && !bad_in && finished;
  assign malformed_end = decode_last && !decode_error && (bad_in || !finished);
  assign use_held = good_end && !final_here;

  // Descriptors by lane. The last TLP of a frame is written only once the
  // frame has proved good, so that a descriptor FIFO never has to take back
  // a frame end. It waits in the held registers when the frame runs on.
  logic [3:0][13:0] unit_descriptor;
  logic [3:0][4:0]  unit_tlp_index;
  logic [3:0]       lane_valid;
  logic [3:0][4:0]  lane_index;
  logic [3:0][13:0] lane_descriptor;

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      unit_descriptor[unit] = {decode_class[unit], decode_size[unit][5:0], decode_index, 2'(unit)};
      unit_tlp_index[unit] = index_in[4:0] + {3'd0, rank[unit]};
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = use_held && held_index[1:0] == 2'(lane);
      lane_index[lane] = held_index;
      lane_descriptor[lane] = held_descriptor;
      for (int unit = 0; unit < 4; unit++) begin
        if (take[unit] && unit_tlp_index[unit][1:0] == 2'(lane)
            && !(final_here && !good_end && last_unit == 2'(unit))) begin
          lane_valid[lane] = 1'b1;
          lane_index[lane] = unit_tlp_index[unit];
          lane_descriptor[lane] = unit_descriptor[unit];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (decode_valid) begin
      next_start <= starting ? unit_next[last_unit] : start_in - 7'd4;
      tlps_left <= left_out;
      tlp_index <= index_out;
      frame_bad <= bad_in || (finished && !decode_last);
      frame_slot <= decode_slot;
    end
    if (decode_valid && final_here) begin
      held_index <= unit_tlp_index[last_unit];
      held_descriptor <= unit_descriptor[last_unit];
    end
  end

  // Group registers: the descriptors of one beat and the frame's end
  logic             group_done;
  logic             group_malformed;
  logic [3:0]       group_valid;
  logic [3:0][4:0]  group_index;
  logic [3:0][13:0] group_descriptor;
  logic [4:0]       group_slot;
  logic             group_first_bank;

  always_ff @(posedge clock) begin
    if (reset) begin
      group_valid <= '0;
      group_done <= 1'b0;
      group_malformed <= 1'b0;
    end else begin
      group_valid <= decode_valid ? lane_valid : 4'd0;
      group_done <= decode_valid && good_end;
      group_malformed <= decode_valid && malformed_end;
    end
    group_index <= lane_index;
    group_descriptor <= lane_descriptor;
    group_slot <= decode_slot;
    group_first_bank <= decode_first_bank;
  end

  // Descriptor writes and frame ends, after the FIFO when there is one
  logic             out_done;
  logic [3:0]       out_valid;
  logic [3:0][4:0]  out_index;
  logic [3:0][13:0] out_descriptor;
  logic [4:0]       out_slot;
  logic             out_first_bank;
  logic [5:0]       out_tlps;
  logic             overflow_drop;

  if (STARTS_PER_BEAT >= 4) begin : g_direct
    logic [5:0] group_tlps;

    always_ff @(posedge clock) begin
      group_tlps <= index_out;
    end

    assign out_done = group_done;
    assign out_valid = group_valid;
    assign out_index = group_index;
    assign out_descriptor = group_descriptor;
    assign out_slot = group_slot;
    assign out_first_bank = group_first_bank;
    assign out_tlps = group_tlps;
    assign overflow_drop = 1'b0;
    assign count_overflow = 1'b0;
  end else begin : g_fifo
    localparam int DEPTH = 32;

    typedef struct packed {
      logic [4:0]  slot;
      logic        first_bank;
      logic [4:0]  index;
      logic [13:0] descriptor;
      logic        done;
    } entry_t;

    entry_t     entries [DEPTH];
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic [5:0] occupancy;
    logic       overflow_flag;
    logic [1:0] group_first_lane;

    always_ff @(posedge clock) begin
      group_first_lane <= use_held ? held_index[1:0] : index_in[1:0];
    end

    // Push a whole group or none of it, and once a group is refused, refuse
    // the rest of its frame too. The fit test counts the entries free before
    // this cycle's pops, which keeps the pop selection off the push path.
    logic [2:0] group_size;
    logic       opens_frame;
    logic       overflowed;
    logic       fits;
    logic       push;

    always_comb begin
      group_size = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        group_size = group_size + {2'd0, group_valid[lane]};
      end
    end

    assign opens_frame = group_valid[0] && group_index[0] == 5'd0;
    assign overflowed = !opens_frame && overflow_flag;
    assign fits = {3'd0, group_size} + occupancy <= 6'(DEPTH);
    assign push = !overflowed && fits;
    assign overflow_drop = group_done && !push;

    logic [DEPTH-1:0] entry_write;
    entry_t           entry_in [DEPTH];

    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic [4:0] offset;
        logic [1:0] lane;

        offset = 5'(entry) - write_pointer;
        lane = group_first_lane + offset[1:0];
        entry_write[entry] = push && offset < {2'd0, group_size};
        entry_in[entry].slot = group_slot;
        entry_in[entry].first_bank = group_first_bank;
        entry_in[entry].index = group_index[lane];
        entry_in[entry].descriptor = group_descriptor[lane];
        entry_in[entry].done = group_done && offset == {2'd0, group_size} - 5'd1;
      end
    end

    for (genvar row = 0; row < DEPTH / 4; row++) begin : g_row
      logic   gated_clock;
      entry_t row_entries [4];

      clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (|entry_write[row*4 +: 4]),
        .test_enable (scan_enable),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        for (int column = 0; column < 4; column++) begin
          if (entry_write[row*4 + column]) begin
            row_entries[column] <= entry_in[row*4 + column];
          end
        end
      end

      for (genvar column = 0; column < 4; column++) begin : g_column
        assign entries[row*4 + column] = row_entries[column];
      end
    end

    // Pop up to STARTS_PER_BEAT entries of one frame: stop after a frame's
    // last descriptor and before the first descriptor of the next.
    entry_t     head [STARTS_PER_BEAT];
    logic [2:0] pop_count;

    always_comb begin
      logic blocked;

      pop_count = 3'd0;
      blocked = 1'b0;
      for (int position = 0; position < STARTS_PER_BEAT; position++) begin
        head[position] = entries[read_pointer + 5'(position)];
        if (!blocked && occupancy > 6'(position) && (position == 0 || head[position].index != 5'd0)) begin
          pop_count = 3'(position + 1);
          blocked = head[position].done;
        end else begin
          blocked = 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        write_pointer <= 5'd0;
        read_pointer <= 5'd0;
        occupancy <= 6'd0;
        overflow_flag <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + {2'd0, group_size};
        end
        read_pointer <= read_pointer + {2'd0, pop_count};
        occupancy <= occupancy + (push ? {3'd0, group_size} : 6'd0) - {3'd0, pop_count};
        overflow_flag <= overflowed || !fits;
      end
    end

    // Output registers
    logic             pop_done;
    logic [3:0]       pop_valid;
    logic [3:0][4:0]  pop_index;
    logic [3:0][13:0] pop_descriptor;
    logic [5:0]       pop_tlps;

    always_comb begin
      pop_done = 1'b0;
      pop_valid = '0;
      pop_index = '0;
      pop_descriptor = '0;
      pop_tlps = 6'd0;
      for (int position = 0; position < STARTS_PER_BEAT; position++) begin
        if (3'(position) < pop_count) begin
          pop_valid[head[position].index[1:0]] = 1'b1;
          pop_index[head[position].index[1:0]] = head[position].index;
          pop_descriptor[head[position].index[1:0]] = head[position].descriptor;
          if (head[position].done) begin
            pop_done = 1'b1;
            pop_tlps = {1'b0, head[position].index} + 6'd1;
          end
        end
      end
    end

    logic             fifo_done;
    logic [3:0]       fifo_valid;
    logic [3:0][4:0]  fifo_index;
    logic [3:0][13:0] fifo_descriptor;
    logic [4:0]       fifo_slot;
    logic             fifo_first_bank;
    logic [5:0]       fifo_tlps;

    always_ff @(posedge clock) begin
      if (reset) begin
        fifo_valid <= '0;
        fifo_done <= 1'b0;
      end else begin
        fifo_valid <= pop_valid;
        fifo_done <= pop_done;
      end
      fifo_index <= pop_index;
      fifo_descriptor <= pop_descriptor;
      fifo_slot <= head[0].slot;
      fifo_first_bank <= head[0].first_bank;
      fifo_tlps <= pop_tlps;
    end

    assign out_done = fifo_done;
    assign out_valid = fifo_valid;
    assign out_index = fifo_index;
    assign out_descriptor = fifo_descriptor;
    assign out_slot = fifo_slot;
    assign out_first_bank = fifo_first_bank;
    assign out_tlps = fifo_tlps;

    always_ff @(posedge clock) begin
      if (reset) begin
        count_overflow <= 1'b0;
      end else begin
        count_overflow <= overflow_drop;
      end
    end
  end

  // Descriptor store writes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      descriptor_write_valid[lane] = out_valid[lane];
      descriptor_write_slot[lane] = out_slot;
      descriptor_write_index[lane] = out_index[lane];
      descriptor_write_data[lane] = {18'd0, out_descriptor[lane]};
    end
  end

  // Classes of the frame being written, reset by the group that holds TLP 0
  logic out_opens_frame;

  assign out_opens_frame = out_valid[0] && out_index[0] == 5'd0;

  always_ff @(posedge clock) begin
    for (int tlp = 0; tlp < TLPS_PER_FRAME; tlp++) begin
      if (out_valid[tlp % 4] && out_index[tlp % 4] == 5'(tlp)) begin
        frame_done_classes[2*tlp +: 2] <= out_descriptor[tlp % 4][13:12];
      end else if (out_opens_frame) begin
        frame_done_classes[2*tlp +: 2] <= CLASS_NONE;
      end
    end
  end

  // Frame done, one cycle after its last descriptor write
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_done_valid <= 1'b0;
    end else begin
      frame_done_valid <= out_done;
    end
    if (out_done) begin
      frame_done_slot <= out_slot;
      frame_done_tlps <= out_tlps;
      frame_done_first_bank <= out_first_bank;
    end
  end

  // A cut is dropped from the walk stage, one cycle ahead of the frame ends
  // that leave the group registers. A frame that starts with the cut and ends
  // at once therefore never drops in the same cycle as the frame it cut.
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_drop_valid <= 1'b0;
      count_malformed <= 1'b0;
    end else begin
      frame_drop_valid <= decode_cut || group_malformed || overflow_drop;
      count_malformed <= decode_cut || group_malformed;
    end
    frame_drop_slot <= decode_cut ? frame_slot : group_slot;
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

  // Start carry: a beat that follows its frame's previous beat back to back
  // takes the next start that beat left
  logic       carry_valid;
  logic [6:0] carry_start;

  always_ff @(posedge clock) begin
    carry_valid <= decode_valid && !reset;
    carry_start <= starting ? unit_next[last_unit] : start_in - 7'd4;
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !reset && carry_valid && decode_valid && !decode_first) begin
      start_carried_in_one_cycle: assert (start_in == carry_start);
    end
  end
`endif

endmodule
