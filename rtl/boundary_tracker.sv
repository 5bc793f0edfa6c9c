module boundary_tracker
  import rx_deaggregator_pkg::*;
#(
  parameter int STARTS_PER_BEAT = 4
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_enable,

  // Accepted beats from the frame input
  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic          beat_error,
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

endmodule
