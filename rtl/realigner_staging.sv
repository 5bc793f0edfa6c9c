// Staging rows of the issue realigner and the unit select into the issue data register
module realigner_staging #(
  parameter int ROWS = 3
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  // Returning row and the staging register that takes it
  input  logic [1023:0]          read_data,
  input  logic [ROWS-1:0]        write_enable,

  // One-hot source of each issue unit at row * 4 + position, or all zero
  input  logic [3:0][ROWS*4-1:0] unit_select,

  output logic [1023:0]          issue_data
);

  localparam int UNIT_WIDTH = 256;
  localparam int BANK_WIDTH = 128;

  logic [ROWS-1:0][3:0][UNIT_WIDTH-1:0] staging;
  logic [3:0][ROWS*4-1:0]               select;
  logic [3:0][UNIT_WIDTH-1:0]           issue_unit;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar bank = 0; bank < 1024 / BANK_WIDTH; bank++) begin : g_bank
      logic                  gated_clock;
      logic [BANK_WIDTH-1:0] data;

      clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (write_enable[row]),
        .test_enable (scan_enable),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        data <= read_data[bank*BANK_WIDTH +: BANK_WIDTH];
      end

      assign staging[row][bank/2][(bank%2)*BANK_WIDTH +: BANK_WIDTH] = data;
    end
  end

  // The select is cleared in reset rather than the 1,024 data bits, so that the
  // issue data clear in the same cycle as issue_valid
  assign select = reset ? '0 : unit_select;

  // AND-OR select, so that an empty unit comes out as zero
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      issue_unit[unit] = '0;
      for (int row = 0; row < ROWS; row++) begin
        for (int position = 0; position < 4; position++) begin
          issue_unit[unit] = issue_unit[unit] | ({UNIT_WIDTH{select[unit][row*4+position]}} & staging[row][position]);
        end
      end
    end
  end

  // Issue data register, never gated. It holds the complement, because the
  // scan flops have only an inverted output, which then drives the port buffer
  // with no inverter between them.
  logic [1023:0] issue_data_complement;

  always_ff @(posedge clock) begin
    issue_data_complement <= ~issue_unit;
  end

  assign issue_data = ~issue_data_complement;

endmodule
