// Functional or test clock; the select is static in every mode
module clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select_test,
  output logic clock_out
);

  assign clock_out = select_test ? clock_test : clock_functional;

endmodule
