module reorder_buffer (
  input  logic          clock,
  input  logic          scan_enable,

  // Write port, from the frame input's registers
  input  logic          write_valid,
  input  logic          write_bank,
  input  logic [7:0]    write_address,
  input  logic [1023:0] write_data,

  // Read port, from the realigner's registers; never the bank being written
  input  logic          read_valid,
  input  logic          read_bank,
  input  logic [7:0]    read_address,

  // Read data, registered behind the bank select, two cycles after the request
  output logic [1023:0] read_data
);

endmodule
