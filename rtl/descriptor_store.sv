// Four descriptor register files, one per lane; a word holds two descriptors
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic upper_half;

    assign upper_half = write_index[lane][2];

    regfile_128x64 u_regfile (
      .clock         (clock),
      .scan_enable   (scan_enable),
      .write_enable  (write_valid[lane]),
      .write_address ({write_slot[lane], write_index[lane][4:3]}),
      .write_data    ({write_data[lane], write_data[lane]}),
      .write_mask    ({{32{upper_half}}, {32{!upper_half}}}),
      .read_enable   (read_enable[lane]),
      .read_address  (read_address[lane]),
      .read_data     (read_data[lane])
    );
  end

endmodule
