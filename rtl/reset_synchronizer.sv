// Reset synchronizer for synchronously reset logic. Assertion passes the two
// flops as well as release, so no flop sees the reset edge inside its setup
// window. In test mode the pin drives the reset directly.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_n;
  logic synchronized_reset_n;

  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK (clock),
    .D   (reset_n),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_L u_second (
    .CLK (clock),
    .D   (first_n),
    .QN  (synchronized_reset_n)
  );

  assign reset = test_mode ? ~reset_n : ~synchronized_reset_n;

endmodule
