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

endmodule
