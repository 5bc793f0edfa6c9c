// Takes beats from the MAC, applies each source's window to the frame header
// and passes the beats of accepted frames to the reorder buffer and the
// boundary tracker. The port registers sit at the west pins with no logic in
// front of them, the window test runs in the next cycle on those registers,
// and the beat registers behind it drive the reorder buffer write one cycle
// later, so neither the window test nor the trip across the die shares a stage.
module frame_input
  import rx_deaggregator_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_enable,

  // West port
  input  logic          frame_valid,
  input  logic          frame_first,
  input  logic          frame_last,
  input  logic          frame_error,
  input  logic [1023:0] frame_data,

  // Source control, one-cycle pulses per source
  input  logic [SOURCES-1:0] open_request,
  input  logic [SOURCES-1:0] close_request,
  input  logic [SOURCES-1:0] base_write,
  input  logic [15:0]        base_value,

  // Slot freed by the release engine; advance = frame delivered
  input  logic          slot_release_valid,
  input  logic [4:0]    slot_release_slot,
  input  logic          slot_release_advance,

  // Accepted frame dropped by the boundary tracker
  input  logic          frame_drop_valid,
  input  logic [4:0]    frame_drop_slot,

  // Reorder buffer write, data on beat_data
  output logic          write_valid,
  output logic          write_bank,
  output logic [7:0]    write_address,
  output logic [1:0]    write_bank_busy_next,

  // Accepted beats; beat_cut ends the frame in progress as malformed
  output logic          beat_valid,
  output logic          beat_first,
  output logic          beat_last,
  output logic          beat_error,
  output logic          beat_cut,
  output logic [3:0]    beat_index,
  output logic [4:0]    beat_slot,
  output logic          beat_first_bank,
  output logic [1023:0] beat_data,

  // Source state
  output logic [SOURCES-1:0]       source_open,
  output logic [SOURCES-1:0][15:0] source_base,
  output logic [SLOTS-1:0]         slot_received,
  output logic [SOURCES-1:0]       ack_mark,

  // Counter events
  output logic          count_accepted,
  output logic          count_behind,
  output logic          count_outside,
  output logic          count_duplicate,
  output logic          count_error
);

  // Port registers
  logic                 port_valid;
  logic                 port_first;
  logic                 port_last;
  logic                 port_error;
  logic [BEAT_BITS-1:0] port_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= frame_valid;
    end
    port_first <= frame_first;
    port_last <= frame_last;
    port_error <= frame_error;
  end

  for (genvar bank = 0; bank < SLICES; bank++) begin : g_port_data
    logic                  gated_clock;
    logic [SLICE_BITS-1:0] data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (frame_valid),
      .test_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= frame_data[bank*SLICE_BITS +: SLICE_BITS];
    end

    assign port_data[bank*SLICE_BITS +: SLICE_BITS] = data;
  end

  // Header fields
  logic [15:0] header_sequence;
  logic [2:0]  header_source;
  logic [4:0]  header_slot;

  assign header_sequence = port_data[15:0];
  assign header_source = port_data[18:16];
  assign header_slot = {header_source, header_sequence[1:0]};

  // Window test
  logic [15:0] window_offset;
  logic        in_window;
  logic        behind_window;
  logic        header_source_open;
  logic        slot_taken;

  assign window_offset = header_sequence - source_base[header_source];
  assign in_window = window_offset < 16'd4;
  assign behind_window = window_offset[15];
  assign header_source_open = source_open[header_source];
  assign slot_taken = slot_received[header_slot];

  // Frame tracking
  logic receiving;
  logic write_parity;
  logic frame_start;
  logic accept;
  logic continue_beat;
  logic overlong;
  logic take_beat;
  logic error_end;

  assign frame_start = port_valid && port_first;
  assign accept = frame_start && header_source_open && in_window && !slot_taken;
  assign continue_beat = port_valid && !port_first && receiving;
  assign overlong = continue_beat && beat_index == 4'(BEATS_PER_FRAME - 1);
  assign take_beat = accept || (continue_beat && !overlong);
  assign error_end = take_beat && port_last && port_error;

  always_ff @(posedge clock) begin
    if (reset) begin
      receiving <= 1'b0;
      write_parity <= 1'b0;
      beat_valid <= 1'b0;
      beat_cut <= 1'b0;
    end else begin
      if (frame_start || continue_beat) begin
        receiving <= take_beat && !port_last;
      end
      write_parity <= write_parity ^ take_beat;
      beat_valid <= take_beat;
      beat_cut <= (frame_start && receiving) || overlong;
    end
  end

  // Beat registers
  always_ff @(posedge clock) begin
    if (accept) begin
      beat_slot <= header_slot;
      beat_first_bank <= write_parity;
    end
    if (take_beat) begin
      beat_first <= port_first;
      beat_last <= port_last;
      beat_error <= port_last && port_error;
      beat_index <= port_first ? 4'd0 : beat_index + 4'd1;
    end
  end

  for (genvar bank = 0; bank < SLICES; bank++) begin : g_beat_data
    logic                  gated_clock;
    logic [SLICE_BITS-1:0] data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (port_valid),
      .test_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= port_data[bank*SLICE_BITS +: SLICE_BITS];
    end

    assign beat_data[bank*SLICE_BITS +: SLICE_BITS] = data;
  end

  // Reorder buffer write
  assign write_valid = beat_valid;
  assign write_bank = beat_first_bank ^ beat_index[0];
  assign write_address = {beat_slot, beat_index[3:1]};

  // The beat now in the port registers is written next cycle, in the bank of
  // the running parity. A beat that fails the window test still names its bank.
  logic bank_busy_next;

  assign bank_busy_next = port_valid && (port_first || receiving);
  assign write_bank_busy_next = {bank_busy_next && write_parity, bank_busy_next && !write_parity};

  // Received flags
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_received <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept && !(port_last && port_error) && header_slot == 5'(slot)) begin
          slot_received[slot] <= 1'b1;
        end
        if (error_end && !port_first && beat_slot == 5'(slot)) begin
          slot_received[slot] <= 1'b0;
        end
        if (slot_release_valid && slot_release_slot == 5'(slot)) begin
          slot_received[slot] <= 1'b0;
        end
        if (frame_drop_valid && frame_drop_slot == 5'(slot)) begin
          slot_received[slot] <= 1'b0;
        end
      end
    end
  end

  // Window base and open flag
  logic [2:0] release_source;
  logic       base_advance;

  assign release_source = slot_release_slot[4:2];
  assign base_advance = slot_release_valid && slot_release_advance;

  always_ff @(posedge clock) begin
    if (reset) begin
      source_open <= '0;
      source_base <= '0;
      ack_mark <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (open_request[source]) begin
          source_open[source] <= 1'b1;
        end
        if (close_request[source]) begin
          source_open[source] <= 1'b0;
        end
        if (base_write[source]) begin
          source_base[source] <= base_value;
        end
        if (base_advance && release_source == 3'(source)) begin
          source_base[source] <= source_base[source] + 16'd1;
        end
        ack_mark[source] <= open_request[source]
                         || (base_advance && release_source == 3'(source))
                         || (frame_start && header_source_open && behind_window && header_source == 3'(source));
      end
    end
  end

  // Counter events
  always_ff @(posedge clock) begin
    if (reset) begin
      count_accepted <= 1'b0;
      count_behind <= 1'b0;
      count_outside <= 1'b0;
      count_duplicate <= 1'b0;
      count_error <= 1'b0;
    end else begin
      count_accepted <= accept;
      count_behind <= frame_start && header_source_open && behind_window;
      count_outside <= frame_start && !(header_source_open && (in_window || behind_window));
      count_duplicate <= frame_start && header_source_open && in_window && slot_taken;
      count_error <= error_end;
    end
  end

endmodule
