module sqr_correlator
  import sqr_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic                                enable,
  input  logic [7:0]                          det_ratio,
  input  logic [CHIP_ENERGY_W-1:0]            det_min,

  input  logic                                sample_valid,
  input  logic [SAMPLE_W-1:0]                 sample,
  input  logic [INDEX_W-1:0]                  sample_index,

  input  logic [SLOTS-1:0]                    slot_open,
  input  logic [SLOTS-1:0][INDEX_W-1:0]       slot_start,
  input  logic [SLOTS-1:0][AMP_W-1:0]         slot_amplitude,

  output logic                                det_valid,
  input  logic                                det_ready,
  output logic [INDEX_W-1:0]                  det_start,
  output logic [AMP_W-1:0]                    det_amplitude,
  output logic [15:0]                         noise_floor
);

  localparam int ENERGY_W = CHIP_ENERGY_W;
  localparam int LINE_LENGTH = 56;
  localparam int CANDIDATE_DELAY = 55;
  localparam int FLOOR_SHIFT = 6;
  localparam int ACCUMULATOR_W = ENERGY_W + FLOOR_SHIFT;
  localparam int PRODUCT_W = ENERGY_W + 8;
  localparam int THRESHOLD_W = PRODUCT_W - 2;
  localparam int EDGE_W = ENERGY_W + 5;
  localparam int TEST_W = ENERGY_W + 7;
  localparam int TOTAL_W = ENERGY_W + 1;
  localparam int DECIDE_CYCLE = 11;
  localparam logic [ENERGY_W-1:0] ENERGY_MAX = '1;
  localparam logic [TOTAL_W-1:0] TOTAL_MAX = '1;

  function automatic logic [2:0] modulo5(input logic [11:0] value);
    logic [5:0] digits;
    logic [4:0] folded;
    digits = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]);
    folded = 5'(digits[3:0]) + 5'(digits[5:4]);
    if (folded >= 5'd15) begin
      modulo5 = 3'(folded - 5'd15);
    end else if (folded >= 5'd10) begin
      modulo5 = 3'(folded - 5'd10);
    end else if (folded >= 5'd5) begin
      modulo5 = 3'(folded - 5'd5);
    end else begin
      modulo5 = 3'(folded);
    end
  endfunction

  // step sequencing
  logic [3:0] cycle;
  logic       decided;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= '0;
    end else if (sample_valid) begin
      cycle <= 4'd1;
    end else if (cycle == 4'(DECIDE_CYCLE)) begin
      cycle <= '0;
    end else if (cycle != '0) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decided <= 1'b0;
    end else begin
      decided <= cycle == 4'(DECIDE_CYCLE);
    end
  end

  // sample history and running chip energy
  logic [SAMPLE_W-1:0] history [6];
  logic [ENERGY_W-1:0] energy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 6; i++) begin
        history[i] <= '0;
      end
    end else if (sample_valid) begin
      history[0] <= sample;
      for (int i = 1; i < 6; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      energy <= '0;
    end else if (cycle == 4'd1) begin
      energy <= energy + ENERGY_W'(history[0]) - ENERGY_W'(history[5]);
    end
  end

  // chip energy line, line[i] = e(n - 5 - i) after the shift of step n
  logic [ENERGY_W-1:0] line [LINE_LENGTH];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < LINE_LENGTH; i++) begin
        line[i] <= '0;
      end
    end else if (sample_valid) begin
      line[0] <= energy;
      for (int i = 1; i < LINE_LENGTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // step inputs
  logic [INDEX_W-1:0]  candidate_start;
  logic [7:0]          ratio_bits;
  logic [ENERGY_W-1:0] minimum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_start <= '0;
      ratio_bits <= '0;
      minimum <= '0;
    end else if (sample_valid) begin
      candidate_start <= sample_index - INDEX_W'(CANDIDATE_DELAY);
      ratio_bits <= det_ratio;
      minimum <= det_min;
    end else if (cycle >= 4'd1 && cycle <= 4'd8) begin
      ratio_bits <= {ratio_bits[6:0], 1'b0};
    end
  end

  // noise floor
  logic [ACCUMULATOR_W-1:0] accumulator;
  logic [ENERGY_W-1:0]      floor_energy;

  assign floor_energy = accumulator[ACCUMULATOR_W-1:FLOOR_SHIFT];
  assign noise_floor = floor_energy[ENERGY_W-1:ENERGY_W-16];

  // threshold, multiplied out over cycles 1 to 8
  logic [PRODUCT_W-1:0]   product;
  logic [THRESHOLD_W-1:0] threshold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else if (sample_valid) begin
      product <= '0;
    end else if (cycle >= 4'd1 && cycle <= 4'd8) begin
      if (ratio_bits[7]) begin
        product <= {product[PRODUCT_W-2:0], 1'b0} + PRODUCT_W'(floor_energy);
      end else begin
        product <= {product[PRODUCT_W-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      threshold <= '0;
    end else if (cycle == 4'd9) begin
      if (product[PRODUCT_W-1:2] > THRESHOLD_W'(minimum)) begin
        threshold <= product[PRODUCT_W-1:2];
      end else begin
        threshold <= THRESHOLD_W'(minimum);
      end
    end
  end

  // chips of the candidate, chip k at line[50 - 5k]
  logic [ENERGY_W-1:0] chip [-1:10];

  always_comb begin
    for (int k = -1; k <= 10; k++) begin
      chip[k] = line[50 - 5 * k];
    end
  end

  // chip scan, chip k in cycle k + 1
  logic [ENERGY_W-1:0]       scan_chip;
  logic [ENERGY_W-1:0]       scan_left;
  logic [ENERGY_W-1:0]       scan_right;
  logic                      scan_active;
  logic                      scan_pulse;
  logic [1:0]                scan_pulse_index;
  logic signed [EDGE_W-1:0]  scan_edge;

  always_comb begin
    scan_chip = chip[0];
    scan_left = line[51];
    scan_right = line[49];
    scan_pulse = 1'b0;
    scan_pulse_index = 2'd0;
    case (cycle)
      4'd1: begin
        scan_chip = chip[0];
        scan_left = line[51];
        scan_right = line[49];
        scan_pulse = 1'b1;
        scan_pulse_index = 2'd0;
      end
      4'd2: scan_chip = chip[1];
      4'd3: begin
        scan_chip = chip[2];
        scan_left = line[41];
        scan_right = line[39];
        scan_pulse = 1'b1;
        scan_pulse_index = 2'd1;
      end
      4'd4: scan_chip = chip[3];
      4'd5: scan_chip = chip[4];
      4'd6: scan_chip = chip[5];
      4'd7: scan_chip = chip[6];
      4'd8: begin
        scan_chip = chip[7];
        scan_left = line[16];
        scan_right = line[14];
        scan_pulse = 1'b1;
        scan_pulse_index = 2'd2;
      end
      4'd9: scan_chip = chip[8];
      4'd10: begin
        scan_chip = chip[9];
        scan_left = line[6];
        scan_right = line[4];
        scan_pulse = 1'b1;
        scan_pulse_index = 2'd3;
      end
      default: scan_chip = chip[0];
    endcase
  end

  assign scan_active = cycle >= 4'd1 && cycle <= 4'd10;

  // five times the edge sum 2 e(m) - e(m-1) - e(m+1)
  logic signed [EDGE_W-1:0] edge_sum;

  assign edge_sum = EDGE_W'({scan_chip, 1'b0}) - EDGE_W'(scan_left) - EDGE_W'(scan_right);
  assign scan_edge = (edge_sum <<< 2) + edge_sum;

  logic [ENERGY_W-1:0]      pulse_minimum;
  logic [ENERGY_W-1:0]      quiet_maximum;
  logic [ENERGY_W-1:0]      chip_minimum;
  logic signed [EDGE_W-1:0] pulse_edge [4];
  logic signed [EDGE_W-1:0] edge_maximum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pulse_minimum <= '0;
      quiet_maximum <= '0;
      chip_minimum <= '0;
      edge_maximum <= '0;
      for (int i = 0; i < 4; i++) begin
        pulse_edge[i] <= '0;
      end
    end else if (sample_valid) begin
      pulse_minimum <= ENERGY_MAX;
      quiet_maximum <= '0;
      chip_minimum <= ENERGY_MAX;
      edge_maximum <= '0;
    end else if (scan_active) begin
      if (scan_chip < chip_minimum) begin
        chip_minimum <= scan_chip;
      end

      if (scan_pulse) begin
        if (scan_chip < pulse_minimum) begin
          pulse_minimum <= scan_chip;
        end
        pulse_edge[scan_pulse_index] <= scan_edge;
        if (scan_pulse_index == 2'd0 || scan_edge > edge_maximum) begin
          edge_maximum <= scan_edge;
        end
      end else if (scan_chip > quiet_maximum) begin
        quiet_maximum <= scan_chip;
      end
    end
  end

  // slot pass, slot j in cycle j + 1
  logic                 slot_active;
  logic [3:0]           slot_index;
  logic                 pass_open;
  logic [11:0]          pass_start;
  logic [AMP_W-1:0]     pass_amplitude;
  logic [11:0]          pass_offset;
  logic                 pass_relevant;
  logic                 pass_on_grid;
  logic [AMP_W-1:0]     pass_low;
  logic [AMP_W:0]       pass_high;
  logic                 pass_band;
  logic                 pass_covered;
  logic [TOTAL_W:0]     pass_total;
  logic [TOTAL_W-1:0]   total;
  logic [AMP_W-1:0]     strongest;
  logic [AMP_W-1:0]     grid;
  logic [AMP_W-1:0]     grid_low;
  logic [AMP_W-1:0]     held;
  logic                 band;

  assign slot_index = cycle - 4'd1;
  assign slot_active = cycle >= 4'd1 && cycle <= 4'(SLOTS);

  always_comb begin
    pass_open = 1'b0;
    pass_start = '0;
    pass_amplitude = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_index == 4'(j)) begin
        pass_open = slot_open[j];
        pass_start = slot_start[j][11:0];
        pass_amplitude = slot_amplitude[j];
      end
    end
  end

  assign pass_offset = candidate_start[11:0] - pass_start + 12'd64;
  assign pass_relevant = pass_open && pass_offset < 12'd1344;
  assign pass_on_grid = modulo5(pass_offset) == 3'd4;
  assign pass_low = pass_amplitude - (pass_amplitude >> 2);
  assign pass_high = (AMP_W + 1)'(pass_amplitude) + (AMP_W + 1)'(pass_amplitude >> 2);
  assign pass_total = (TOTAL_W + 1)'(total) + (TOTAL_W + 1)'(pass_amplitude);

  // pulse chips against the slot's band
  logic [3:0] above_low;
  logic [3:0] below_high;

  always_comb begin
    above_low[0] = chip[0] >= pass_low;
    above_low[1] = chip[2] >= pass_low;
    above_low[2] = chip[7] >= pass_low;
    above_low[3] = chip[9] >= pass_low;
    below_high[0] = (AMP_W + 1)'(chip[0]) <= pass_high;
    below_high[1] = (AMP_W + 1)'(chip[2]) <= pass_high;
    below_high[2] = (AMP_W + 1)'(chip[7]) <= pass_high;
    below_high[3] = (AMP_W + 1)'(chip[9]) <= pass_high;
  end

  assign pass_band = |(above_low & below_high);
  assign pass_covered = &above_low;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
      strongest <= '0;
      grid <= '0;
      grid_low <= '0;
      held <= '0;
      band <= 1'b0;
    end else if (sample_valid) begin
      total <= '0;
      strongest <= '0;
      grid <= '0;
      grid_low <= '0;
      held <= '0;
      band <= 1'b0;
    end else if (slot_active && pass_relevant) begin
      if (pass_total[TOTAL_W]) begin
        total <= TOTAL_MAX;
      end else begin
        total <= pass_total[TOTAL_W-1:0];
      end

      if (pass_amplitude > strongest) begin
        strongest <= pass_amplitude;
        if (pass_on_grid) begin
          grid <= pass_amplitude;
          grid_low <= pass_low;
        end else begin
          grid <= '0;
          grid_low <= '0;
        end
      end

      if (pass_on_grid) begin
        if (pass_band) begin
          band <= 1'b1;
        end
        if (pass_covered && pass_amplitude > held) begin
          held <= pass_amplitude;
        end
      end
    end
  end

  // decision tests
  logic [TEST_W-1:0]        threshold_test;
  logic                     energy_pass;
  logic                     quiet_pass;
  logic                     explained;
  logic [ENERGY_W-1:0]      pulse_chip [4];
  logic [ENERGY_W-1:0]      left_chip [4];
  logic [ENERGY_W-1:0]      right_chip [4];

  assign threshold_test = TEST_W'(threshold);
  assign energy_pass = TEST_W'(pulse_minimum) > threshold_test;
  assign quiet_pass = TEST_W'(quiet_maximum) <= TEST_W'(pulse_minimum >> 1) + TEST_W'(floor_energy) + TEST_W'(total);
  assign explained = held != '0 && TEST_W'(pulse_minimum) <= TEST_W'(total) + TEST_W'(held >> 2);

  always_comb begin
    pulse_chip[0] = chip[0];
    pulse_chip[1] = chip[2];
    pulse_chip[2] = chip[7];
    pulse_chip[3] = chip[9];
    left_chip[0] = chip[-1];
    left_chip[1] = chip[1];
    left_chip[2] = chip[6];
    left_chip[3] = chip[8];
    right_chip[0] = chip[1];
    right_chip[1] = chip[3];
    right_chip[2] = chip[8];
    right_chip[3] = chip[10];
  end

  // a pulse edge cancelled by the strongest slot's own edge is credited back
  logic signed [TEST_W-1:0] adjusted [4];
  logic signed [TEST_W-1:0] adjusted_low;
  logic signed [TEST_W-1:0] adjusted_high;
  logic signed [TEST_W-1:0] adjusted_minimum;
  logic                     edges_pass;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic masked;
      logic left_slot;
      logic right_slot;
      masked = grid != '0 && pulse_chip[i] < grid_low;
      left_slot = left_chip[i] >= grid_low;
      right_slot = right_chip[i] >= grid_low;
      if (masked && left_slot && right_slot) begin
        adjusted[i] = TEST_W'(pulse_edge[i]) + TEST_W'({grid, 1'b0});
      end else if (masked && (left_slot || right_slot)) begin
        adjusted[i] = TEST_W'(pulse_edge[i]) + TEST_W'(grid);
      end else begin
        adjusted[i] = TEST_W'(pulse_edge[i]);
      end
    end
  end

  assign adjusted_low = adjusted[0] < adjusted[1] ? adjusted[0] : adjusted[1];
  assign adjusted_high = adjusted[2] < adjusted[3] ? adjusted[2] : adjusted[3];
  assign adjusted_minimum = adjusted_low < adjusted_high ? adjusted_low : adjusted_high;
  assign edges_pass = adjusted_minimum > $signed(threshold_test);

  // amplitude by energy or by edges
  logic [AMP_W-1:0]      energy_amplitude;
  logic [EDGE_W-1:0]     edge_amplitude;
  logic [AMP_W-1:0]      amplitude;
  logic                  edges_lower;

  assign energy_amplitude = pulse_minimum - held;
  assign edge_amplitude = edge_maximum[EDGE_W-1] ? '0 : EDGE_W'(edge_maximum >>> 1);
  assign edges_lower = (EDGE_W + 2)'({edge_amplitude, 2'b00}) < (EDGE_W + 2)'(energy_amplitude) + (EDGE_W + 2)'({energy_amplitude, 1'b0});
  assign amplitude = edges_lower ? AMP_W'(edge_amplitude) : energy_amplitude;

  logic                 decision_pass;
  logic                 decision_enable;
  logic [INDEX_W-1:0]   decision_start;
  logic [AMP_W-1:0]     decision_amplitude;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_pass <= 1'b0;
      decision_enable <= 1'b0;
      decision_start <= '0;
      decision_amplitude <= '0;
    end else if (cycle == 4'(DECIDE_CYCLE)) begin
      decision_pass <= energy_pass && quiet_pass && edges_pass && !band && !explained;
      decision_enable <= enable;
      decision_start <= candidate_start;
      decision_amplitude <= amplitude;
    end
  end

  // floor update after the decision
  logic [2:0]          block_position;
  logic [ENERGY_W-1:0] block_minimum;
  logic [ENERGY_W-1:0] step_minimum;

  assign step_minimum = block_position == 3'd0 || chip_minimum < block_minimum ? chip_minimum : block_minimum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      block_position <= '0;
      block_minimum <= '0;
      accumulator <= '0;
    end else if (cycle == 4'(DECIDE_CYCLE)) begin
      block_minimum <= step_minimum;
      if (block_position == 3'd4) begin
        block_position <= '0;
        accumulator <= accumulator - (accumulator >> FLOOR_SHIFT) + ACCUMULATOR_W'(step_minimum);
      end else begin
        block_position <= block_position + 3'd1;
      end
    end
  end

  // peak selection
  logic                 pending_valid;
  logic [INDEX_W-1:0]   pending_start;
  logic [AMP_W-1:0]     pending_amplitude;
  logic [2:0]           pending_age;
  logic                 qualified;
  logic                 replace;
  logic                 keep;
  logic                 release_pending;
  logic [INDEX_W-1:0]   release_start;
  logic [AMP_W-1:0]     release_amplitude;

  assign qualified = decided && decision_pass && decision_enable;
  assign replace = qualified && (!pending_valid || decision_amplitude > pending_amplitude);
  assign keep = pending_valid && decision_enable;
  assign release_pending = decided && !replace && keep && pending_age == 3'd4;
  assign release_start = pending_start;
  assign release_amplitude = pending_amplitude;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_start <= '0;
      pending_amplitude <= '0;
      pending_age <= '0;
    end else if (decided) begin
      if (replace) begin
        pending_valid <= 1'b1;
        pending_start <= decision_start;
        pending_amplitude <= decision_amplitude;
        pending_age <= 3'd1;
      end else if (!keep || pending_age == 3'd4) begin
        pending_valid <= 1'b0;
      end else begin
        pending_age <= pending_age + 3'd1;
      end
    end
  end

  // output register
  logic taken;
  logic load;

  assign taken = det_valid && det_ready;
  assign load = release_pending && (!det_valid || taken || release_amplitude > det_amplitude);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      det_valid <= 1'b0;
      det_start <= '0;
      det_amplitude <= '0;
    end else if (load) begin
      det_valid <= 1'b1;
      det_start <= release_start;
      det_amplitude <= release_amplitude;
    end else if (taken) begin
      det_valid <= 1'b0;
    end
  end

endmodule
