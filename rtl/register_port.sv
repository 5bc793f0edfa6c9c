module register_port
  import rx_deaggregator_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // Asynchronous handshake
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,

  // Source control, one-cycle pulses per source
  output logic [SOURCES-1:0] open_request,
  output logic [SOURCES-1:0] close_request,
  output logic [SOURCES-1:0] base_write,
  output logic [15:0]        base_value,

  // Status
  input  logic [SOURCES-1:0]       source_open,
  input  logic [SOURCES-1:0][15:0] source_base,
  input  logic [SLOTS-1:0]         slot_received,
  input  logic [SOURCES-1:0]       source_empty,
  input  logic [SOURCES-1:0][7:0]  grant_nonposted,
  input  logic [SOURCES-1:0][7:0]  grant_completion,
  input  logic                     credit_ready,
  input  logic [2:0][7:0]          credit_count,

  // Counter events
  input  logic        count_accepted,
  input  logic        count_behind,
  input  logic        count_outside,
  input  logic        count_duplicate,
  input  logic        count_error,
  input  logic        count_malformed,
  input  logic        count_overflow,
  input  logic [1:0]  count_issued
);

endmodule
