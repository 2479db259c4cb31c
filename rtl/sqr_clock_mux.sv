module sqr_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock
);

  // one kit cell at the root, so the tree has a fixed start point
  sg13g2_mux2_2 u_mux (
    .A0(functional_clock),
    .A1(scan_clock),
    .S(test_mode),
    .X(clock)
  );

endmodule
