// One 256x128 single-port SRAM slice of the reorder buffer
module sram_256x128 (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Enables are held low while shifting so that scan data never reaches the array
  fakeram_256x128 u_macro (
    .clk     (clock),
    .ce_in   (chip_enable & ~scan_enable),
    .we_in   (write_enable & ~scan_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
