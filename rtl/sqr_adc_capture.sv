module sqr_adc_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] adc_mag0,
  input  logic [15:0] adc_mag1,
  input  logic [15:0] adc_mag2,
  input  logic [15:0] adc_mag3,
  output logic        sample_valid,
  output logic [63:0] sample_data
);

  // taken a full cycle after launch, so setup is 55 ns at any duty cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_data <= {adc_mag3, adc_mag2, adc_mag1, adc_mag0};
    end
  end

endmodule
