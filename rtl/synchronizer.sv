// Two-flop synchronizer, one per bit
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_n;

  // Each stage inverts, so the second stage restores the polarity
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    DFFHQNx1_ASAP7_75t_L u_first (
      .CLK (clock),
      .D   (data_in[bit_index]),
      .QN  (first_n[bit_index])
    );

    DFFHQNx1_ASAP7_75t_L u_second (
      .CLK (clock),
      .D   (first_n[bit_index]),
      .QN  (data_out[bit_index])
    );
  end

endmodule
