module descriptor_store
  import rx_deaggregator_pkg::*;
(
  input  logic              clock,
  input  logic              scan_enable,

  // Lane m writes macro m, word {slot, index[4:3]}, half index[2]
  input  logic [3:0]        write_valid,
  input  logic [3:0][4:0]   write_slot,
  input  logic [3:0][4:0]   write_index,
  input  descriptor_t [3:0] write_data,

  // One read per macro; data the next cycle, index[2] = 0 in bits 31:0
  input  logic [3:0]        read_enable,
  input  logic [3:0][6:0]   read_address,
  output logic [3:0][63:0]  read_data
);

endmodule
