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

endmodule
