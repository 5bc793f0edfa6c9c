// 128x64 register file with one read and one write port
module regfile_128x64 (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [63:0]  read_data
);

  // Enables are held low while shifting so that scan data never reaches the array
  fakeregfile_128x64 u_macro (
    .wclk      (clock),
    .rclk      (clock),
    .wen_in    (write_enable & ~scan_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .ren_in    (read_enable & ~scan_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
