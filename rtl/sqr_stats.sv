module sqr_stats
  import sqr_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic [EVENTS-1:0]       events,
  input  logic [1:0]              shadow_count,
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
  logic [EVENTS-1:0] low_full;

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
  // The low half's carry into the high half is a registered flag that the low half is all ones, so no 32-bit
  // carry chain has to settle in one cycle.
  for (genvar n = 0; n < EVENTS; n++) begin : g_counter
    if (n == EV_SHADOWS) begin : g_count
      logic low_carry;

      // one opening can make two shadows, so here the flag is that bits 15 to 2 are all ones
      assign low_carry = 3'(counters[n][1:0]) + 3'(shadow_count) > 3'd3;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          counters[n] <= '0;
          low_full[n] <= 1'b0;
        end else if (clear_pulse[0]) begin
          counters[n] <= 32'(shadow_count);
          low_full[n] <= 1'b0;
        end else if (events[n]) begin
          counters[n][15:0] <= counters[n][15:0] + 16'(shadow_count);
          counters[n][31:16] <= counters[n][31:16] + 16'(low_full[n] && low_carry);
          low_full[n] <= counters[n][15:2] == (low_carry ? 14'h3ffe : 14'h3fff);
        end
      end
    end else begin : g_pulse
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          counters[n] <= '0;
          low_full[n] <= 1'b0;
        end else if (clear_pulse[0]) begin
          counters[n] <= 32'(events[n]);
          low_full[n] <= 1'b0;
        end else if (events[n]) begin
          counters[n][15:0] <= counters[n][15:0] + 16'd1;
          counters[n][31:16] <= counters[n][31:16] + 16'(low_full[n]);
          low_full[n] <= counters[n][15:0] == 16'hfffe;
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
