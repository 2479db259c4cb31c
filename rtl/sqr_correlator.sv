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
  localparam int LINE_LENGTH = 55;
  localparam int CANDIDATE_DELAY = 54;
  localparam int FLOOR_SHIFT = 6;
  localparam int ACCUMULATOR_W = ENERGY_W + FLOOR_SHIFT;
  localparam int PRODUCT_W = ENERGY_W + 8;
  localparam int THRESHOLD_W = PRODUCT_W - 2;
  localparam int EDGE_W = ENERGY_W + 3;
  localparam int TEST_W = ENERGY_W + 7;
  localparam int LIMIT_W = ENERGY_W + 2;
  localparam int TOTAL_W = ENERGY_W + 1;
  localparam int DECIDE_CYCLE = 11;
  localparam int PASS_LEAD = 64 - 53;
  localparam logic [ENERGY_W-1:0] ENERGY_MAX = '1;
  localparam logic [TOTAL_W-1:0] TOTAL_MAX = '1;

  // line tap of each scanned chip: pulse chips 0, 2, 7, 9, then quiet chips 1, 3, 4, 5, 6, 8
  function automatic int scan_tap(input int position);
    case (position)
      0: scan_tap = 49;
      1: scan_tap = 39;
      2: scan_tap = 14;
      3: scan_tap = 4;
      4: scan_tap = 44;
      5: scan_tap = 34;
      6: scan_tap = 29;
      7: scan_tap = 24;
      8: scan_tap = 19;
      default: scan_tap = 9;
    endcase
  endfunction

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

  // step sequencing, cycle 0 is the cycle of sample_valid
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
  logic [SAMPLE_W-1:0]        history [6];
  logic signed [SAMPLE_W:0]   difference;
  logic [ENERGY_W-1:0]        energy;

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
      difference <= '0;
      energy <= '0;
    end else if (cycle == 4'd1) begin
      difference <= $signed({1'b0, history[0]}) - $signed({1'b0, history[5]});
    end else if (cycle == 4'd2) begin
      energy <= energy + ENERGY_W'(difference);
    end
  end

  // chip energy line, line[i] = e(n - 5 - i) after the shift of step n, energy = e(n - 4) from cycle 3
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
  logic [11:0]         pass_base;
  logic [7:0]          ratio_bits;
  logic [ENERGY_W-1:0] minimum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_start <= '0;
      pass_base <= '0;
      ratio_bits <= '0;
      minimum <= '0;
    end else if (sample_valid) begin
      candidate_start <= sample_index - INDEX_W'(CANDIDATE_DELAY);
      pass_base <= sample_index[11:0] + 12'(PASS_LEAD);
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

  // screen of the candidate, from the slot pass of the step before
  logic [TOTAL_W-1:0] screen_total;
  logic [AMP_W-1:0]   screen_grid;
  logic [AMP_W-1:0]   screen_grid_low;
  logic [AMP_W-1:0]   screen_held;
  logic               screen_band;
  logic               screen_aligned;

  // chip scan: pulse chips 0, 2, 7, 9 in cycles 1 to 4, quiet chips 1, 3, 4, 5, 6, 8 in cycles 5 to 10; chip k is line[49 - 5k]
  logic [ENERGY_W-1:0] scan_chip;
  logic [ENERGY_W-1:0] scan_before;
  logic [ENERGY_W-1:0] scan_after;
  logic [ENERGY_W-1:0] scan_previous_chip;
  logic [ENERGY_W-1:0] scan_next_chip;
  logic                scan_pulse;
  logic                scan_quiet;

  logic [9:0] scan_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_select <= '0;
    end else if (sample_valid) begin
      scan_select <= 10'd1;
    end else begin
      scan_select <= scan_select << 1;
    end
  end

  always_comb begin
    scan_chip = '0;
    scan_before = '0;
    scan_after = '0;
    scan_previous_chip = '0;
    scan_next_chip = '0;
    for (int i = 0; i < 10; i++) begin
      scan_chip = scan_chip | ({ENERGY_W{scan_select[i]}} & line[scan_tap(i)]);
    end
    for (int i = 0; i < 4; i++) begin
      scan_before = scan_before | ({ENERGY_W{scan_select[i]}} & line[scan_tap(i) + 1]);
      scan_after = scan_after | ({ENERGY_W{scan_select[i]}} & line[scan_tap(i) - 1]);
      scan_previous_chip = scan_previous_chip | ({ENERGY_W{scan_select[i]}} & line[scan_tap(i) + 5]);
    end
    for (int i = 0; i < 3; i++) begin
      scan_next_chip = scan_next_chip | ({ENERGY_W{scan_select[i]}} & line[scan_tap(i) - 5]);
    end
    scan_next_chip = scan_next_chip | ({ENERGY_W{scan_select[3]}} & energy);
  end

  assign scan_pulse = |scan_select[3:0];
  assign scan_quiet = |scan_select[9:4];

  logic [ENERGY_W-1:0] pulse_minimum;
  logic [ENERGY_W-1:0] quiet_maximum;
  logic [ENERGY_W-1:0] chip_minimum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pulse_minimum <= '0;
      quiet_maximum <= '0;
      chip_minimum <= '0;
    end else if (sample_valid) begin
      pulse_minimum <= ENERGY_MAX;
      quiet_maximum <= '0;
      chip_minimum <= ENERGY_MAX;
    end else begin
      if ((scan_pulse || scan_quiet) && scan_chip < chip_minimum) begin
        chip_minimum <= scan_chip;
      end
      if (scan_pulse && scan_chip < pulse_minimum) begin
        pulse_minimum <= scan_chip;
      end
      if (scan_quiet && scan_chip > quiet_maximum) begin
        quiet_maximum <= scan_chip;
      end
    end
  end

  // edge sum W = 2 e(m) - e(m-1) - e(m+1) of each pulse chip, in four stages
  logic signed [EDGE_W-1:0]   first_sum;
  logic [ENERGY_W-1:0]        first_after;
  logic                       first_masked;
  logic                       first_previous_slot;
  logic                       first_next_slot;
  logic signed [EDGE_W-1:0]   second_edge;
  logic [1:0]                 second_slots;
  logic [AMP_W+1:0]           second_credit;
  logic signed [TEST_W-1:0]   third_adjusted;
  logic signed [EDGE_W-1:0]   edge_maximum;
  logic signed [TEST_W-1:0]   adjusted_minimum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_sum <= '0;
      first_after <= '0;
      first_masked <= 1'b0;
      first_previous_slot <= 1'b0;
      first_next_slot <= 1'b0;
    end else begin
      first_sum <= $signed({2'b00, scan_chip, 1'b0}) - $signed({3'b000, scan_before});
      first_after <= scan_after;
      first_masked <= screen_grid != '0 && scan_chip < screen_grid_low;
      first_previous_slot <= scan_previous_chip >= screen_grid_low;
      first_next_slot <= scan_next_chip >= screen_grid_low;
    end
  end

  // a pulse edge cancelled by the strongest slot's own edge is credited back
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_edge <= '0;
      second_slots <= '0;
    end else begin
      second_edge <= first_sum - $signed({3'b000, first_after});
      if (first_masked) begin
        second_slots <= 2'(first_previous_slot) + 2'(first_next_slot);
      end else begin
        second_slots <= '0;
      end
    end
  end

  always_comb begin
    case (second_slots)
      2'd2: second_credit = (AMP_W + 2)'({screen_grid_low, 1'b0});
      2'd1: second_credit = (AMP_W + 2)'(screen_grid_low);
      default: second_credit = '0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      third_adjusted <= '0;
      edge_maximum <= '0;
      adjusted_minimum <= '0;
    end else begin
      third_adjusted <= (TEST_W'(second_edge) <<< 2) + $signed(TEST_W'(second_credit));
      if (cycle == 4'd3 || (cycle >= 4'd4 && cycle <= 4'd6 && second_edge > edge_maximum)) begin
        edge_maximum <= second_edge;
      end
      if (cycle == 4'd4 || (cycle >= 4'd5 && cycle <= 4'd7 && third_adjusted < adjusted_minimum)) begin
        adjusted_minimum <= third_adjusted;
      end
    end
  end

  // limits of the decision, one carry chain a cycle
  logic [LIMIT_W-1:0]  quiet_limit;
  logic [LIMIT_W-1:0]  explained_limit;
  logic [AMP_W-1:0]    energy_amplitude;
  logic [LIMIT_W-1:0]  energy_triple;
  logic signed [TEST_W-1:0] edge_five;
  logic                edges_lower;
  logic [EDGE_W-1:0]   edge_amplitude;

  assign edge_amplitude = edge_five[TEST_W-1] ? '0 : EDGE_W'(edge_five >>> 1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet_limit <= '0;
      explained_limit <= '0;
      energy_amplitude <= '0;
      energy_triple <= '0;
      edge_five <= '0;
      edges_lower <= 1'b0;
    end else begin
      case (cycle)
        4'd5: begin
          quiet_limit <= LIMIT_W'(floor_energy) + LIMIT_W'(screen_total);
          explained_limit <= LIMIT_W'(screen_total) + LIMIT_W'(screen_held >> 2);
        end
        4'd6: begin
          quiet_limit <= quiet_limit + LIMIT_W'(pulse_minimum >> 1);
          energy_amplitude <= pulse_minimum - screen_held;
        end
        4'd7: begin
          energy_triple <= LIMIT_W'(energy_amplitude) + LIMIT_W'({energy_amplitude, 1'b0});
          edge_five <= (TEST_W'(edge_maximum) <<< 2) + TEST_W'(edge_maximum);
        end
        4'd8: begin
          edges_lower <= (TEST_W + 1)'({edge_amplitude, 2'b00}) < (TEST_W + 1)'(energy_triple);
        end
        default: begin
        end
      endcase
    end
  end

  // slot pass for the next candidate, slot j read in cycle j + 1 and weighed in cycle j + 2
  logic [SLOTS-1:0] slot_select;
  logic             slot_active;
  logic             read_open;
  logic [11:0]      read_start;
  logic [AMP_W-1:0] read_amplitude;
  logic [11:0]      read_offset;
  logic             weigh_valid;
  logic [11:0]      weigh_offset;
  logic             weigh_on_grid;
  logic [AMP_W-1:0] weigh_amplitude;
  logic [AMP_W-1:0] weigh_low;
  logic [AMP_W:0]   weigh_high;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_select <= '0;
    end else if (sample_valid) begin
      slot_select <= SLOTS'(1);
    end else begin
      slot_select <= slot_select << 1;
    end
  end

  assign slot_active = |slot_select;

  always_comb begin
    read_open = 1'b0;
    read_start = '0;
    read_amplitude = '0;
    for (int j = 0; j < SLOTS; j++) begin
      read_open = read_open | (slot_select[j] & slot_open[j]);
      read_start = read_start | ({12{slot_select[j]}} & 12'(slot_start[j]));
      read_amplitude = read_amplitude | ({AMP_W{slot_select[j]}} & slot_amplitude[j]);
    end
  end

  assign read_offset = pass_base - read_start;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      weigh_valid <= 1'b0;
      weigh_offset <= '0;
      weigh_amplitude <= '0;
      weigh_low <= '0;
      weigh_high <= '0;
    end else begin
      weigh_valid <= slot_active && read_open && read_offset < 12'd1344;
      weigh_offset <= read_offset;
      weigh_amplitude <= read_amplitude;
      weigh_low <= read_amplitude - (read_amplitude >> 2);
      weigh_high <= (AMP_W + 1)'(read_amplitude) + (AMP_W + 1)'(read_amplitude >> 2);
    end
  end

  assign weigh_on_grid = modulo5(weigh_offset) == 3'd4;

  // pulse chips of the next candidate against the slot's band
  logic [ENERGY_W-1:0] next_pulse [4];
  logic [3:0]          above_low;
  logic [3:0]          below_high;

  always_comb begin
    next_pulse[0] = line[48];
    next_pulse[1] = line[38];
    next_pulse[2] = line[13];
    next_pulse[3] = line[3];
    for (int i = 0; i < 4; i++) begin
      above_low[i] = next_pulse[i] >= weigh_low;
      below_high[i] = (AMP_W + 1)'(next_pulse[i]) <= weigh_high;
    end
  end

  logic [TOTAL_W-1:0] total;
  logic [AMP_W-1:0]   strongest;
  logic               strongest_on_grid;
  logic [AMP_W-1:0]   grid_low;
  logic [AMP_W-1:0]   held;
  logic               band;
  logic               aligned;
  logic [TOTAL_W:0]   weigh_total;
  logic [TOTAL_W-1:0] total_next;
  logic [AMP_W-1:0]   strongest_next;
  logic               strongest_on_grid_next;
  logic [AMP_W-1:0]   grid_low_next;
  logic [AMP_W-1:0]   held_next;
  logic               band_next;
  logic               aligned_next;

  assign weigh_total = (TOTAL_W + 1)'(total) + (TOTAL_W + 1)'(weigh_amplitude);

  always_comb begin
    total_next = total;
    strongest_next = strongest;
    strongest_on_grid_next = strongest_on_grid;
    grid_low_next = grid_low;
    held_next = held;
    band_next = band;
    aligned_next = aligned;
    if (weigh_valid) begin
      if (weigh_total[TOTAL_W]) begin
        total_next = TOTAL_MAX;
      end else begin
        total_next = weigh_total[TOTAL_W-1:0];
      end

      if (weigh_amplitude > strongest) begin
        strongest_next = weigh_amplitude;
        strongest_on_grid_next = weigh_on_grid;
        grid_low_next = weigh_low;
      end

      if (weigh_on_grid) begin
        aligned_next = 1'b1;
        if (|(above_low & below_high)) begin
          band_next = 1'b1;
        end
        if ((&above_low) && weigh_amplitude > held) begin
          held_next = weigh_amplitude;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
      strongest <= '0;
      strongest_on_grid <= 1'b0;
      grid_low <= '0;
      held <= '0;
      band <= 1'b0;
      aligned <= 1'b0;
    end else if (sample_valid) begin
      total <= '0;
      strongest <= '0;
      strongest_on_grid <= 1'b0;
      grid_low <= '0;
      held <= '0;
      band <= 1'b0;
      aligned <= 1'b0;
    end else begin
      total <= total_next;
      strongest <= strongest_next;
      strongest_on_grid <= strongest_on_grid_next;
      grid_low <= grid_low_next;
      held <= held_next;
      band <= band_next;
      aligned <= aligned_next;
    end
  end

  // the last slot can be weighed in the decision cycle, so the screen takes the pass's next state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      screen_total <= '0;
      screen_grid <= '0;
      screen_grid_low <= '0;
      screen_held <= '0;
      screen_band <= 1'b0;
      screen_aligned <= 1'b0;
    end else if (cycle == 4'(DECIDE_CYCLE)) begin
      screen_total <= total_next;
      if (strongest_on_grid_next) begin
        screen_grid <= strongest_next;
        screen_grid_low <= grid_low_next;
      end else begin
        screen_grid <= '0;
        screen_grid_low <= '0;
      end
      screen_held <= held_next;
      screen_band <= band_next;
      screen_aligned <= aligned_next;
    end
  end

  // decision
  logic [TEST_W-1:0] threshold_test;
  logic              energy_pass;
  logic              quiet_pass;
  logic              edges_pass;
  logic              explained;
  logic [AMP_W-1:0]  amplitude;

  assign threshold_test = TEST_W'(threshold);
  assign energy_pass = TEST_W'(pulse_minimum) > threshold_test;
  assign quiet_pass = LIMIT_W'(quiet_maximum) <= quiet_limit;
  assign edges_pass = adjusted_minimum > $signed(threshold_test);
  assign explained = screen_held != '0 && LIMIT_W'(pulse_minimum) <= explained_limit;
  assign amplitude = edges_lower && !screen_aligned ? AMP_W'(edge_amplitude) : energy_amplitude;

  logic               decision_pass;
  logic               decision_enable;
  logic [INDEX_W-1:0] decision_start;
  logic [AMP_W-1:0]   decision_amplitude;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_pass <= 1'b0;
      decision_enable <= 1'b0;
      decision_start <= '0;
      decision_amplitude <= '0;
    end else if (cycle == 4'(DECIDE_CYCLE)) begin
      decision_pass <= energy_pass && quiet_pass && edges_pass && !screen_band && !explained;
      decision_enable <= enable;
      decision_start <= candidate_start;
      decision_amplitude <= amplitude;
    end
  end

  // floor: the first step of a block adds the block before, after the step's limits are taken
  logic [2:0]          block_position;
  logic [ENERGY_W-1:0] block_minimum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else if (block_position == 3'd0 && cycle == 4'd9) begin
      accumulator <= accumulator - (accumulator >> FLOOR_SHIFT);
    end else if (block_position == 3'd0 && cycle == 4'd10) begin
      accumulator <= accumulator + ACCUMULATOR_W'(block_minimum);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      block_position <= '0;
      block_minimum <= '0;
    end else if (cycle == 4'(DECIDE_CYCLE)) begin
      if (block_position == 3'd0 || chip_minimum < block_minimum) begin
        block_minimum <= chip_minimum;
      end
      if (block_position == 3'd4) begin
        block_position <= '0;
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
