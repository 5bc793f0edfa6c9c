module ack_crossing
  import rx_deaggregator_pkg::*;
(
  // Core side
  input  logic                     core_clock,
  input  logic                     core_reset,
  input  logic                     txf_reset_in_core,
  input  logic [SOURCES-1:0]       source_open,
  input  logic [SOURCES-1:0][15:0] source_base,
  input  logic [SOURCES-1:0][7:0]  grant_nonposted,
  input  logic [SOURCES-1:0][7:0]  grant_completion,
  input  logic [SOURCES-1:0]       ack_mark,

  // Transmit framer side
  input  logic        txf_clock,
  input  logic        txf_reset,
  input  logic        core_reset_in_txf,
  output logic        ack_valid,
  output logic [2:0]  ack_source,
  output logic [15:0] ack_sequence,
  output logic [7:0]  ack_nonposted_grant,
  output logic [7:0]  ack_completion_grant
);

endmodule
