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

  // Accepted beats
  output logic          beat_valid,
  output logic          beat_first,
  output logic          beat_last,
  output logic          beat_error,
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

endmodule
