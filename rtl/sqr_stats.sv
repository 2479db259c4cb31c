module sqr_stats
  import sqr_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic [EVENTS-1:0]       events,
  input  logic [STICKIES-1:0]     sticky_set,
  input  logic                    round_done,
  input  logic [15:0]             round_cycles,
  input  logic                    clear_counters,
  input  logic                    clear_sticky,
  input  logic                    clear_round,
  output logic [EVENTS-1:0][31:0] counters,
  output logic [STICKIES-1:0]     sticky,
  output logic [15:0]             round_max
);

  logic [2:0] strobe;
  logic [2:0] strobe_seen;
  logic [2:0] clear_pulse;

  // a clk_ctl strobe spans two clk_core cycles, so only its rising edge clears
  assign strobe = {clear_round, clear_sticky, clear_counters};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strobe_seen <= '0;
      clear_pulse <= '0;
    end else begin
      strobe_seen <= strobe;
      clear_pulse <= strobe & ~strobe_seen;
    end
  end

  // event counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counters <= '0;
    end else begin
      for (int n = 0; n < EVENTS; n++) begin
        if (clear_pulse[0]) begin
          counters[n] <= 32'(events[n]);
        end else if (events[n]) begin
          counters[n] <= counters[n] + 1'b1;
        end
      end
    end
  end

  // sticky bits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sticky <= '0;
    end else if (clear_pulse[1]) begin
      sticky <= sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // longest round
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      round_max <= '0;
    end else if (clear_pulse[2]) begin
      round_max <= round_done ? round_cycles : '0;
    end else if (round_done && round_cycles > round_max) begin
      round_max <= round_cycles;
    end
  end

endmodule
