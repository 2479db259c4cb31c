module sqr_correlator
  import sqr_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                enable,
  input  logic [7:0]                          det_ratio,
  input  logic [CHIP_ENERGY_W-1:0]            det_min,

  input  logic                                sample_valid,
  input  logic [SAMPLE_W-1:0]                 sample,
  input  logic [INDEX_W-1:0]                  sample_index,

  input  logic [SLOTS-1:0]                    slot_open,
  input  logic [SLOTS-1:0][INDEX_W-1:0]       slot_start,
  input  logic [SLOTS-1:0][AMP_W-1:0]         slot_amplitude,
  input  logic [SLOTS-1:0]                    slot_long,

  output logic                                det_valid,
  input  logic                                det_ready,
  output logic [INDEX_W-1:0]                  det_start,
  output logic [AMP_W-1:0]                    det_amplitude,
  output logic                                det_suspect,
  output logic [15:0]                         noise_floor
);

  localparam int ENERGY_W = CHIP_ENERGY_W;
  localparam int LINE_LENGTH = 55;
  localparam int RELEASE_DELAY = 58;
  localparam int PASS_LEAD = 64 - 53;
  localparam int PASS_SPAN = 64 + PREAMBLE_SAMPLES + CHIP_SAMPLES * 2 * LONG_BITS;
  localparam int SHORT_SPAN = 64 + PREAMBLE_SAMPLES + CHIP_SAMPLES * 2 * SHORT_BITS;
  localparam int FLOOR_SHIFT = 6;
  localparam int ACCUMULATOR_W = ENERGY_W + FLOOR_SHIFT;
  localparam int PRODUCT_W = ENERGY_W + 8;
  localparam int THRESHOLD_W = PRODUCT_W - 2;
  localparam int EDGE_W = ENERGY_W + 2;
  localparam int FIVE_W = EDGE_W + 3;
  localparam int TEST_W = ENERGY_W + 7;
  localparam int LIMIT_W = ENERGY_W + 2;
  localparam int TAIL_W = LIMIT_W;
  localparam int TOTAL_W = ENERGY_W + 1;
  localparam int DECIDE_CYCLE = 11;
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

  // step sequencing, cycle 0 is the cycle of sample_valid
  logic [3:0] cycle;
  logic       deciding;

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

  assign deciding = cycle == 4'(DECIDE_CYCLE);

  // every gate is also open in reset, so that a simulation that starts in reset clears its registers
  logic in_reset;

  assign in_reset = !reset_n;

  // sample history and chip energy line, clocked once a step
  logic                line_clock;
  logic [INDEX_W-1:0]  release_start;
  logic [11:0]         pass_base;
  logic [SAMPLE_W-1:0] history [5];
  logic [ENERGY_W-1:0] line [LINE_LENGTH];
  logic [ENERGY_W-1:0] energy;

  sqr_clock_gate u_line_gate (
    .clock(clock),
    .enable(sample_valid || in_reset),
    .test_enable(scan_en),
    .gated_clock(line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 5; i++) begin
        history[i] <= '0;
      end
      for (int i = 0; i < LINE_LENGTH; i++) begin
        line[i] <= '0;
      end
      release_start <= '0;
      pass_base <= '0;
    end else begin
      release_start <= sample_index - INDEX_W'(RELEASE_DELAY);
      pass_base <= sample_index[11:0] + 12'(PASS_LEAD);
      history[0] <= sample;
      for (int i = 1; i < 5; i++) begin
        history[i] <= history[i-1];
      end
      line[0] <= energy;
      for (int i = 1; i < LINE_LENGTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // running sum: the leaving sample in cycle 0, the new one in cycle 1
  logic [ENERGY_W-1:0] energy_operand;
  logic [ENERGY_W-1:0] energy_next;
  logic                energy_carry_unused;

  assign energy_operand = sample_valid ? ~ENERGY_W'(history[4]) : ENERGY_W'(history[0]);
  assign {energy_next, energy_carry_unused} = {energy, 1'b1} + {energy_operand, sample_valid};

  logic energy_clock;

  sqr_clock_gate u_energy_gate (
    .clock(clock),
    .enable(sample_valid || cycle == 4'd1 || in_reset),
    .test_enable(scan_en),
    .gated_clock(energy_clock)
  );

  always_ff @(posedge energy_clock or negedge reset_n) begin
    if (!reset_n) begin
      energy <= '0;
    end else begin
      energy <= energy_next;
    end
  end

  // noise floor, updated in cycles 0 and 1 of the first step of a block
  logic [ACCUMULATOR_W-1:0] accumulator;
  logic [ACCUMULATOR_W-1:0] floor_operand;
  logic [ACCUMULATOR_W-1:0] floor_next;
  logic                     floor_carry_unused;
  logic [ENERGY_W-1:0]      floor_energy;
  logic [ENERGY_W-1:0]      block_minimum;
  logic [ENERGY_W-1:0]      chip;
  logic [2:0]               block_position;
  logic                     block_first;

  assign floor_energy = accumulator[ACCUMULATOR_W-1:FLOOR_SHIFT];
  assign noise_floor = floor_energy[ENERGY_W-1:ENERGY_W-16];
  assign block_first = block_position == 3'd4;
  assign floor_operand = sample_valid ? ~ACCUMULATOR_W'(floor_energy) : ACCUMULATOR_W'(block_minimum);
  assign {floor_next, floor_carry_unused} = {accumulator, 1'b1} + {floor_operand, sample_valid};

  // no rise while a slot of the sector is open, because overlapping messages fill each other's empty chips;
  // the decision cycle can still lower the block minimum, and the choice of cycle 0 is kept for cycle 1
  logic [ENERGY_W-1:0] block_final;
  logic                floor_hold_now;
  logic                floor_held;

  assign block_final = (cycle == 4'(DECIDE_CYCLE) && chip < block_minimum) ? chip : block_minimum;
  assign floor_hold_now = |slot_open && block_final > floor_energy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      floor_held <= 1'b0;
    end else if (sample_valid) begin
      floor_held <= floor_hold_now;
    end
  end

  logic floor_clock;

  sqr_clock_gate u_floor_gate (
    .clock(clock),
    .enable((block_first && ((sample_valid && !floor_hold_now) || (cycle == 4'd1 && !floor_held))) || in_reset),
    .test_enable(scan_en),
    .gated_clock(floor_clock)
  );

  always_ff @(posedge floor_clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= floor_next;
    end
  end

  // position of the step before, so that the first step after reset opens a block
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      block_position <= 3'd4;
    end else if (cycle == 4'd1) begin
      if (block_first) begin
        block_position <= '0;
      end else begin
        block_position <= block_position + 3'd1;
      end
    end
  end

  // threshold of the next step, from the floor after this step's update
  logic [PRODUCT_W-1:0]   product;
  logic [THRESHOLD_W-1:0] threshold;
  logic                   ratio_bit;

  always_comb begin
    ratio_bit = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (cycle == 4'(9 - i)) begin
        ratio_bit = det_ratio[i];
      end
    end
  end

  logic product_clock;
  logic threshold_clock;

  sqr_clock_gate u_product_gate (
    .clock(clock),
    .enable((cycle >= 4'd2 && cycle <= 4'd9) || in_reset),
    .test_enable(scan_en),
    .gated_clock(product_clock)
  );

  sqr_clock_gate u_threshold_gate (
    .clock(clock),
    .enable(cycle == 4'd10 || in_reset),
    .test_enable(scan_en),
    .gated_clock(threshold_clock)
  );

  always_ff @(posedge product_clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else if (ratio_bit) begin
      product <= (cycle == 4'd2 ? '0 : {product[PRODUCT_W-2:0], 1'b0}) + PRODUCT_W'(floor_energy);
    end else begin
      product <= cycle == 4'd2 ? '0 : {product[PRODUCT_W-2:0], 1'b0};
    end
  end

  always_ff @(posedge threshold_clock or negedge reset_n) begin
    if (!reset_n) begin
      threshold <= '0;
    end else begin
      if (product[PRODUCT_W-1:2] > THRESHOLD_W'(det_min)) begin
        threshold <= product[PRODUCT_W-1:2];
      end else begin
        threshold <= THRESHOLD_W'(det_min);
      end
    end
  end

  // chip scan: pulse chips 0, 2, 7, 9 in cycles 1 to 4, quiet chips 1, 3, 4, 5, 6, 8 in cycles 6 to 11
  logic [ENERGY_W-1:0] chip_before;
  logic [ENERGY_W-1:0] chip_after;
  logic [ENERGY_W-1:0] previous_chip;
  logic [ENERGY_W-1:0] next_chip;

  always_comb begin
    case (cycle)
      4'd1: chip = line[49];
      4'd2: chip = line[39];
      4'd3: chip = line[14];
      4'd4: chip = line[4];
      4'd6: chip = line[44];
      4'd7: chip = line[34];
      4'd8: chip = line[29];
      4'd9: chip = line[24];
      4'd10: chip = line[19];
      default: chip = line[9];
    endcase

    case (cycle)
      4'd1: begin
        chip_before = line[50];
        previous_chip = line[54];
        next_chip = line[44];
      end
      4'd2: begin
        chip_before = line[40];
        previous_chip = line[44];
        next_chip = line[34];
      end
      4'd3: begin
        chip_before = line[15];
        previous_chip = line[19];
        next_chip = line[9];
      end
      default: begin
        chip_before = line[5];
        previous_chip = line[9];
        next_chip = energy;
      end
    endcase

    // quiet chips 4 and 5 for their edge sums
    case (cycle)
      4'd8: chip_before = line[30];
      4'd9: chip_before = line[25];
      default: begin
      end
    endcase

    case (cycle)
      4'd1: chip_after = line[48];
      4'd2: chip_after = line[38];
      4'd3: chip_after = line[13];
      4'd8: chip_after = line[28];
      4'd9: chip_after = line[23];
      default: chip_after = line[3];
    endcase
  end

  logic [ENERGY_W-1:0] pulse_minimum;
  logic                pulse_clock;
  logic                block_clock;

  sqr_clock_gate u_pulse_gate (
    .clock(clock),
    .enable(cycle == 4'd1 || (cycle >= 4'd2 && cycle <= 4'd4 && chip < pulse_minimum) || in_reset),
    .test_enable(scan_en),
    .gated_clock(pulse_clock)
  );

  sqr_clock_gate u_block_gate (
    .clock(clock),
    .enable((cycle == 4'd1 && block_first) || (cycle >= 4'd1 && cycle != 4'd5 && chip < block_minimum) || in_reset),
    .test_enable(scan_en),
    .gated_clock(block_clock)
  );

  always_ff @(posedge pulse_clock or negedge reset_n) begin
    if (!reset_n) begin
      pulse_minimum <= '0;
    end else begin
      pulse_minimum <= chip;
    end
  end

  always_ff @(posedge block_clock or negedge reset_n) begin
    if (!reset_n) begin
      block_minimum <= '0;
    end else begin
      block_minimum <= chip;
    end
  end

  // screen of the candidate, from the slot pass of the step before
  logic [AMP_W-1:0] screen_grid_low;
  logic [AMP_W-1:0] screen_grid;
  logic             screen_band;
  logic             screen_aligned;
  logic             screen_overlap;

  // edge sum W = 2 e(m) - e(m-1) - e(m+1) of each pulse chip and of chips 4 and 5, then its test against the threshold
  logic signed [EDGE_W-1:0]  edge_sum;
  logic [1:0]                edge_slots;
  logic signed [TEST_W:0]    edge_margin;
  logic signed [FIVE_W-1:0]  edge_maximum;
  logic                      edges_pass;
  logic [AMP_W+1:0]          edge_credit;
  logic                      chip_masked;
  logic                      crowded;
  logic signed [TEST_W:0]    leak_margin;
  logic                      previous_slot;
  logic                      next_slot;

  // a slot pulse between samples spills up to a tenth of its energy into the next chip, which earns no credit
  assign leak_margin = $signed((TEST_W + 1)'(chip)) - $signed((TEST_W + 1)'(screen_grid >> 3)) - $signed((TEST_W + 1)'(threshold));
  assign chip_masked = screen_grid_low != '0 && chip < screen_grid_low && leak_margin > 0;
  assign previous_slot = previous_chip >= screen_grid_low;
  assign next_slot = next_chip >= screen_grid_low;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      edge_sum <= '0;
      edge_slots <= '0;
    end else begin
      edge_sum <= $signed({1'b0, chip, 1'b0}) - $signed({2'b00, chip_before}) - $signed({2'b00, chip_after});
      if (chip_masked) begin
        edge_slots <= 2'(previous_slot) + 2'(next_slot);
      end else begin
        edge_slots <= '0;
      end
    end
  end

  // a pulse edge cancelled by the strongest slot's own edge is credited back
  always_comb begin
    case (crowded ? 2'd0 : edge_slots)
      2'd2: edge_credit = (AMP_W + 2)'({screen_grid_low, 1'b0});
      2'd1: edge_credit = (AMP_W + 2)'(screen_grid_low);
      default: edge_credit = '0;
    endcase
  end

  logic maximum_clock;

  sqr_clock_gate u_maximum_gate (
    .clock(clock),
    .enable(cycle == 4'd2 || (cycle >= 4'd3 && cycle <= 4'd5 && FIVE_W'(edge_sum) > edge_maximum) || cycle == 4'd7 || in_reset),
    .test_enable(scan_en),
    .gated_clock(maximum_clock)
  );

  always_ff @(posedge maximum_clock or negedge reset_n) begin
    if (!reset_n) begin
      edge_maximum <= '0;
    end else if (cycle == 4'd7) begin
      edge_maximum <= (edge_maximum <<< 2) + edge_maximum;
    end else begin
      edge_maximum <= FIVE_W'(edge_sum);
    end
  end

  assign edge_margin = ((TEST_W + 1)'(edge_sum) <<< 2) + $signed((TEST_W + 1)'(edge_credit)) - $signed((TEST_W + 1)'(threshold));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      edges_pass <= 1'b0;
    end else if (cycle >= 4'd2 && cycle <= 4'd5) begin
      edges_pass <= (cycle == 4'd2 || edges_pass) && edge_margin > 0;
    end
  end

  // quiet chips 4 and 5 show no pulse edges of the candidate's grid, tested in cycles 9 and 10
  logic signed [EDGE_W-1:0] edge_minimum;
  logic                     quiet_edge_low;
  logic                     quiet_edges_pass;
  logic                     minimum_clock;

  sqr_clock_gate u_minimum_gate (
    .clock(clock),
    .enable(cycle == 4'd2 || (cycle >= 4'd3 && cycle <= 4'd5 && edge_sum < edge_minimum) || in_reset),
    .test_enable(scan_en),
    .gated_clock(minimum_clock)
  );

  always_ff @(posedge minimum_clock or negedge reset_n) begin
    if (!reset_n) begin
      edge_minimum <= '0;
    end else begin
      edge_minimum <= edge_sum;
    end
  end

  assign quiet_edge_low = ((EDGE_W + 1)'(edge_sum) <<< 1) <= (EDGE_W + 1)'(edge_minimum);

  // the test counts only when no slot is on the grid, and then edge_margin holds no credit
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet_edges_pass <= 1'b0;
    end else if (cycle == 4'd9 || cycle == 4'd10) begin
      quiet_edges_pass <= (cycle == 4'd9 || quiet_edges_pass) && (edge_margin <= 0 || quiet_edge_low);
    end
  end

  // slot pass for the next candidate, slot j read in cycle j + 1 and weighed in cycle j + 2
  logic             read_active;
  logic             read_open;
  logic             read_long;
  logic [11:0]      read_start;
  logic [AMP_W-1:0] read_amplitude;
  logic [11:0]      read_offset;
  logic             weigh_valid;
  logic [11:0]      weigh_offset;
  logic             weigh_on_grid;
  logic             weigh_beside;
  logic [2:0]       weigh_phase;
  logic [AMP_W-1:0] weigh_amplitude;
  logic [AMP_W-1:0] weigh_low;
  logic [AMP_W:0]   weigh_high;

  assign read_active = cycle >= 4'd1 && cycle <= 4'(SLOTS);

  always_comb begin
    read_open = 1'b0;
    read_long = 1'b0;
    read_start = '0;
    read_amplitude = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (cycle == 4'(j + 1)) begin
        read_open = slot_open[j];
        read_long = slot_long[j];
        read_start = 12'(slot_start[j]);
        read_amplitude = slot_amplitude[j];
      end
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
      weigh_valid <= read_active && read_open && (read_offset < 12'(SHORT_SPAN) || (read_long && read_offset < 12'(PASS_SPAN)));
      weigh_offset <= read_offset;
      weigh_amplitude <= read_amplitude;
      weigh_low <= read_amplitude - (read_amplitude >> 2);
      weigh_high <= (AMP_W + 1)'(read_amplitude) + (AMP_W + 1)'(read_amplitude >> 2);
    end
  end

  assign weigh_phase = modulo5(weigh_offset);
  assign weigh_on_grid = weigh_phase == 3'd4;
  assign weigh_beside = weigh_phase == 3'd3 || weigh_phase == 3'd0;

  // pulse chips of the next candidate against the slot's band
  logic [ENERGY_W-1:0] next_pulse [4];
  logic [3:0]          above_low;
  logic [3:0]          below_high;
  logic [3:0]          in_band;
  logic                band_two;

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

  assign in_band = above_low & below_high;
  assign band_two = (in_band[0] && (in_band[1] || in_band[2] || in_band[3])) || (in_band[1] && (in_band[2] || in_band[3])) || (in_band[2] && in_band[3]);

  // pass figures are held until cycle 2 of the next step, which reads total and held
  logic               pass_first;
  logic [TOTAL_W-1:0] total;
  logic [AMP_W-1:0]   strongest;
  logic               strongest_on_grid;
  logic [AMP_W-1:0]   grid_low;
  logic [AMP_W-1:0]   held;
  logic               band;
  logic               aligned;
  logic               overlap;
  logic [TOTAL_W-1:0] total_base;
  logic [AMP_W-1:0]   strongest_base;
  logic [AMP_W-1:0]   held_base;
  logic [TOTAL_W:0]   weigh_total;
  logic [TOTAL_W-1:0] total_next;
  logic [AMP_W-1:0]   strongest_next;
  logic               strongest_on_grid_next;
  logic [AMP_W-1:0]   grid_low_next;
  logic [AMP_W-1:0]   held_next;
  logic               band_next;
  logic               aligned_next;
  logic               overlap_next;

  assign pass_first = cycle == 4'd2;
  assign total_base = pass_first ? '0 : total;
  assign strongest_base = pass_first ? '0 : strongest;
  assign held_base = pass_first ? '0 : held;
  assign weigh_total = (TOTAL_W + 1)'(total_base) + (TOTAL_W + 1)'(weigh_amplitude);

  always_comb begin
    total_next = total_base;
    strongest_next = strongest_base;
    strongest_on_grid_next = pass_first ? 1'b0 : strongest_on_grid;
    grid_low_next = pass_first ? '0 : grid_low;
    held_next = held_base;
    band_next = pass_first ? 1'b0 : band;
    aligned_next = pass_first ? 1'b0 : aligned;
    overlap_next = pass_first ? 1'b0 : overlap;
    if (weigh_valid) begin
      overlap_next = 1'b1;
      if (weigh_total[TOTAL_W]) begin
        total_next = TOTAL_MAX;
      end else begin
        total_next = weigh_total[TOTAL_W-1:0];
      end

      if (weigh_amplitude > strongest_base) begin
        strongest_next = weigh_amplitude;
        strongest_on_grid_next = weigh_on_grid;
        grid_low_next = weigh_low;
      end

      // own data on the grid, or one sample off it for a slot whose pulses fall between samples
      if ((weigh_on_grid && band_two) || (weigh_beside && (&in_band))) begin
        band_next = 1'b1;
      end

      if (weigh_on_grid) begin
        aligned_next = 1'b1;
        if ((&above_low) && weigh_amplitude > held_base) begin
          held_next = weigh_amplitude;
        end
      end
    end
  end

  logic pass_clock;

  sqr_clock_gate u_pass_gate (
    .clock(clock),
    .enable((cycle >= 4'd2 && cycle <= 4'(SLOTS + 1)) || in_reset),
    .test_enable(scan_en),
    .gated_clock(pass_clock)
  );

  always_ff @(posedge pass_clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
      strongest <= '0;
      strongest_on_grid <= 1'b0;
      grid_low <= '0;
      held <= '0;
      band <= 1'b0;
      aligned <= 1'b0;
      overlap <= 1'b0;
    end else begin
      total <= total_next;
      strongest <= strongest_next;
      strongest_on_grid <= strongest_on_grid_next;
      grid_low <= grid_low_next;
      held <= held_next;
      band <= band_next;
      aligned <= aligned_next;
      overlap <= overlap_next;
    end
  end

  // other slots that can fill a neighbour chip on their own leave no evidence of the strongest slot's edge
  logic signed [TOTAL_W+1:0] crowd_margin;

  assign crowd_margin = $signed((TOTAL_W + 2)'(total)) - $signed((TOTAL_W + 2)'(screen_grid)) - $signed((TOTAL_W + 2)'(screen_grid_low));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      crowded <= 1'b0;
    end else if (cycle == 4'd1) begin
      crowded <= crowd_margin >= 0;
    end
  end

  // the last slot can be weighed in the decision cycle, so the screen takes the pass's next state
  logic screen_clock;

  sqr_clock_gate u_screen_gate (
    .clock(clock),
    .enable(deciding || in_reset),
    .test_enable(scan_en),
    .gated_clock(screen_clock)
  );

  always_ff @(posedge screen_clock or negedge reset_n) begin
    if (!reset_n) begin
      screen_grid_low <= '0;
      screen_grid <= '0;
      screen_band <= 1'b0;
      screen_aligned <= 1'b0;
      screen_overlap <= 1'b0;
    end else begin
      if (strongest_on_grid_next) begin
        screen_grid_low <= grid_low_next;
        screen_grid <= strongest_next;
      end else begin
        screen_grid_low <= '0;
        screen_grid <= '0;
      end
      screen_band <= band_next;
      screen_aligned <= aligned_next;
      screen_overlap <= overlap_next;
    end
  end

  // limits and amplitude, one shared adder stepped through cycles 0 to 8
  logic [LIMIT_W-1:0]       quiet_limit;
  logic [LIMIT_W-1:0]       spare_limit;
  logic [AMP_W-1:0]         amplitude;
  logic                     energy_pass;
  logic                     quiet_fits;
  logic                     quiet_pass;
  logic                     explained;
  logic                     edges_lower;
  logic [TAIL_W-1:0]        tail_left;
  logic [TAIL_W-1:0]        tail_right;
  logic                     tail_carry;
  logic [TAIL_W-1:0]        tail_result;
  logic                     tail_carry_unused;
  logic [EDGE_W:0]          edge_amplitude;

  always_comb begin
    tail_left = '0;
    tail_right = '0;
    tail_carry = 1'b0;
    case (cycle)
      4'd1: begin
        tail_left = TAIL_W'(quiet_limit);
        tail_right = TAIL_W'(total);
      end
      4'd2: begin
        tail_left = TAIL_W'(total);
        tail_right = TAIL_W'(held >> 2);
      end
      4'd5: begin
        tail_left = TAIL_W'(quiet_limit);
        tail_right = TAIL_W'(pulse_minimum >> 1);
      end
      4'd6: begin
        tail_left = TAIL_W'(pulse_minimum);
        tail_right = ~TAIL_W'(amplitude);
        tail_carry = 1'b1;
      end
      4'd7: begin
        tail_left = TAIL_W'(amplitude);
        tail_right = TAIL_W'({amplitude, 1'b0});
      end
      default: begin
      end
    endcase
  end

  assign {tail_result, tail_carry_unused} = {tail_left, 1'b1} + {tail_right, tail_carry};
  assign edge_amplitude = edge_maximum[FIVE_W-1] ? '0 : (EDGE_W + 1)'(edge_maximum >>> 1);

  logic quiet_limit_clock;
  logic spare_limit_clock;
  logic amplitude_clock;

  sqr_clock_gate u_quiet_limit_gate (
    .clock(clock),
    .enable(sample_valid || cycle == 4'd1 || cycle == 4'd5 || in_reset),
    .test_enable(scan_en),
    .gated_clock(quiet_limit_clock)
  );

  sqr_clock_gate u_spare_limit_gate (
    .clock(clock),
    .enable(cycle == 4'd2 || cycle == 4'd7 || in_reset),
    .test_enable(scan_en),
    .gated_clock(spare_limit_clock)
  );

  sqr_clock_gate u_amplitude_gate (
    .clock(clock),
    .enable(cycle == 4'd2 || cycle == 4'd6 || (cycle == 4'd9 && edges_lower && screen_overlap && !screen_aligned) || in_reset),
    .test_enable(scan_en),
    .gated_clock(amplitude_clock)
  );

  always_ff @(posedge quiet_limit_clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet_limit <= '0;
    end else if (sample_valid) begin
      quiet_limit <= LIMIT_W'(floor_energy);
    end else begin
      quiet_limit <= LIMIT_W'(tail_result);
    end
  end

  always_ff @(posedge spare_limit_clock or negedge reset_n) begin
    if (!reset_n) begin
      spare_limit <= '0;
    end else begin
      spare_limit <= LIMIT_W'(tail_result);
    end
  end

  always_ff @(posedge amplitude_clock or negedge reset_n) begin
    if (!reset_n) begin
      amplitude <= '0;
    end else if (cycle == 4'd2) begin
      amplitude <= held;
    end else if (cycle == 4'd6) begin
      amplitude <= AMP_W'(tail_result);
    end else begin
      amplitude <= AMP_W'(edge_amplitude);
    end
  end

  // quiet chips are tested as they are scanned, the last one in the decision cycle
  assign quiet_fits = LIMIT_W'(chip) <= quiet_limit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      energy_pass <= 1'b0;
      quiet_pass <= 1'b0;
      explained <= 1'b0;
      edges_lower <= 1'b0;
    end else begin
      if (cycle >= 4'd6 && cycle <= 4'd10) begin
        quiet_pass <= (cycle == 4'd6 || quiet_pass) && quiet_fits;
      end

      if (cycle == 4'd5) begin
        energy_pass <= TEST_W'(pulse_minimum) > TEST_W'(threshold);
        explained <= amplitude != '0 && LIMIT_W'(pulse_minimum) <= spare_limit;
      end

      if (cycle == 4'd8) begin
        edges_lower <= (EDGE_W + 3)'({edge_amplitude, 2'b00}) < (EDGE_W + 3)'(spare_limit);
      end
    end
  end

  // decision, peak selection and output register in the decision cycle
  logic qualified;
  logic replace;
  logic keep;
  logic release_pending;
  logic taken;
  logic load;

  logic               pending_valid;
  logic [AMP_W-1:0]   pending_amplitude;
  logic               pending_suspect;
  logic [2:0]         pending_age;

  assign qualified = deciding && enable && energy_pass && quiet_pass && quiet_fits
                     && edges_pass && !screen_band && !explained
                     && (!screen_overlap || screen_aligned || quiet_edges_pass);
  assign replace = qualified && (!pending_valid || amplitude > pending_amplitude);
  assign keep = pending_valid && enable;
  assign release_pending = deciding && !replace && keep && pending_age == 3'd4;
  assign taken = det_valid && det_ready;
  assign load = release_pending && (!det_valid || taken || pending_amplitude > det_amplitude);

  logic pending_clock;

  sqr_clock_gate u_pending_gate (
    .clock(clock),
    .enable(replace || in_reset),
    .test_enable(scan_en),
    .gated_clock(pending_clock)
  );

  always_ff @(posedge pending_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_amplitude <= '0;
      pending_suspect <= 1'b0;
    end else begin
      pending_amplitude <= amplitude;
      pending_suspect <= screen_aligned && !quiet_edges_pass;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_age <= '0;
    end else if (deciding) begin
      if (replace) begin
        pending_valid <= 1'b1;
        pending_age <= 3'd1;
      end else if (!keep || pending_age == 3'd4) begin
        pending_valid <= 1'b0;
      end else begin
        pending_age <= pending_age + 3'd1;
      end
    end
  end

  // a pending candidate is always released four steps after its own, so its start follows from the step
  logic output_clock;

  sqr_clock_gate u_output_gate (
    .clock(clock),
    .enable(load || in_reset),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      det_start <= '0;
      det_amplitude <= '0;
      det_suspect <= 1'b0;
    end else begin
      det_start <= release_start;
      det_amplitude <= pending_amplitude;
      det_suspect <= pending_suspect;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      det_valid <= 1'b0;
    end else if (load) begin
      det_valid <= 1'b1;
    end else if (taken) begin
      det_valid <= 1'b0;
    end
  end

endmodule
