module sqr_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_gate (
    .CLK(clock),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
