// Two banks of eight 128-bit slices; each slice keeps its macros, selects and
// read register together so that they can be placed in one pin channel
module reorder_buffer
  import rx_deaggregator_pkg::*;
(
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

  // Reads in flight
  logic read_returning;
  logic returning_bank;

  always_ff @(posedge clock) begin
    read_returning <= read_valid;
    returning_bank <= read_bank;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [1:0][127:0] macro_read_data;
    logic              gated_clock;
    logic [127:0]      data;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic writing;
      logic reading;

      assign writing = write_valid && write_bank == 1'(bank);
      assign reading = read_valid && read_bank == 1'(bank);

      sram_256x128 u_sram (
        .clock        (clock),
        .scan_enable  (scan_enable),
        .chip_enable  (writing || reading),
        .write_enable (writing),
        .address      (writing ? write_address : read_address),
        .write_data   (write_data[slice*SLICE_BITS +: SLICE_BITS]),
        .read_data    (macro_read_data[bank])
      );
    end

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (read_returning),
      .test_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= macro_read_data[returning_bank];
    end

    assign read_data[slice*SLICE_BITS +: SLICE_BITS] = data;
  end

  // The frame input only ever writes one bank, and the realigner reads the other
  always_ff @(posedge clock) begin
    if (write_valid && read_valid) begin
      assert (write_bank != read_bank);
    end
  end

endmodule
