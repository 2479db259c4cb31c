module sqr_reset_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_ASSERT = 1
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clock or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage <= '0;
      end else begin
        stage[0] <= 1'b1;
        for (int i = 1; i < STAGES; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end
  end else begin : g_sampled
    // no reset pin: the input is a timed signal, so assertion and release both take a clock edge
    always_ff @(posedge clock) begin
      stage[0] <= reset_in_n;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign reset_out_n = stage[STAGES-1] | test_mode;

endmodule
