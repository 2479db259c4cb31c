module sqr_bit_assigner
  import sqr_pkg::*;
#(
  parameter int SLOTS_PER_SECTOR = 8,
  localparam int SLOTS = SECTORS * SLOTS_PER_SECTOR,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                                        clock,
  input  logic                                        reset_n,
  input  logic [3:0]                                  flag_fraction,
  input  logic                                        sample_valid,
  input  logic [INDEX_W-1:0]                          sample_index,

  input  logic [SLOTS-1:0]                            slot_open,
  input  logic [SLOTS-1:0]                            slot_drain,
  input  logic [SLOTS-1:0][INDEX_W-1:0]               slot_start,
  input  logic [SLOTS-1:0][AMP_W-1:0]                 slot_amplitude,
  input  logic [SLOTS-1:0][LAG_W-1:0]                 slot_lag,
  input  logic [SLOTS-1:0][9:0]                       slot_start_chip,
  input  logic [SLOTS-1:0][2:0]                       slot_start_phase,
  input  logic [SLOTS-1:0][CHIP_W-1:0]                slot_chip,
  input  logic [SLOTS-1:0][21:0]                      slot_residual,
  input  logic [SLOTS-1:0][31:0]                      slot_history,
  input  logic [SLOTS-1:0]                            slot_long,
  input  logic [SLOTS-1:0]                            slot_uncertain,
  input  logic [SLOTS-1:0][2:0]                       slot_flag_count,
  input  logic [SLOTS-1:0][FLAGS-1:0][POSITION_W-1:0] slot_flag_position,
  input  logic [SLOTS-1:0][FLAGS-1:0][7:0]            slot_flag_code,
  input  logic [SLOTS-1:0][2:0]                       slot_short_count,
  input  logic [SLOTS-1:0][FLAGS-1:0][5:0]            slot_short_position,

  output logic                                        writeback_valid,
  output logic [SLOT_W-1:0]                           writeback_slot,
  output logic [CHIP_W-1:0]                           writeback_chip,
  output logic [21:0]                                 writeback_residual,
  output logic                                        writeback_shift,
  output logic                                        writeback_bit,
  output logic                                        writeback_long,
  output logic                                        writeback_uncertain,
  output logic [2:0]                                  writeback_flag_count,
  output logic [FLAGS-1:0][POSITION_W-1:0]            writeback_flag_position,
  output logic [FLAGS-1:0][7:0]                       writeback_flag_code,
  output logic [2:0]                                  writeback_short_count,
  output logic [FLAGS-1:0][5:0]                       writeback_short_position,
  output logic                                        writeback_drain,
  output logic                                        writeback_release,

  output logic [SECTORS-1:0]                          ring_read_valid,
  output logic [SECTORS-1:0][RING_INDEX_W-1:0]        ring_read_start,
  input  logic [SECTORS-1:0]                          ring_window_valid,
  input  logic [SECTORS-1:0][4:0][SAMPLE_W-1:0]       ring_window,

  output logic                                        round_done,
  output logic [15:0]                                 round_cycles
);

  localparam int SPS = SLOTS_PER_SECTOR;
  localparam int GROUPS = (SLOTS_PER_SECTOR + 3) / 4;
  localparam int RELEASE_LAG = BASE_LAG + MAX_EXTRA_LAG + 8;
  localparam logic [15:0] PREAMBLE_PULSES = 16'h0285;

  // time base
  logic [INDEX_W-1:0] newest;
  logic [6:0]         newest_nibble_sum;
  logic               next_tick;
  logic               tick;

  assign tick = sample_valid && next_tick;

  // the next set's phase is found between sets, because 16 mod 5 = 1
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      newest <= '0;
      newest_nibble_sum <= '0;
      next_tick <= 1'b0;
    end else begin
      if (sample_valid) begin
        newest <= sample_index;
      end
      newest_nibble_sum <= 7'(newest[3:0]) + 7'(newest[7:4]) + 7'(newest[11:8]) + 7'(newest[15:12]) + 7'(newest[19:16]) + 7'(newest[23:20]) + 7'(newest[27:24]) + 7'(newest[31:28]);
      next_tick <= newest_nibble_sum % 7'd5 == 7'd3;
    end
  end

  // round schedule
  logic [11:0]        base_limit;
  logic [11:0]        release_limit;
  logic               visiting;
  logic [SLOT_W-1:0]  visit_count;
  logic [15:0]        round_counter;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      base_limit <= '0;
      release_limit <= '0;
      visiting <= 1'b0;
      visit_count <= '0;
      round_counter <= '0;
    end else begin
      if (tick) begin
        base_limit <= 12'(sample_index[11:0] - 12'(BASE_LAG));
        release_limit <= 12'(sample_index[11:0] - 12'(RELEASE_LAG));
        visiting <= 1'b1;
        visit_count <= '0;
        round_counter <= 16'd1;
      end else begin
        if (visiting) begin
          visit_count <= visit_count + 1'b1;
          if (visit_count == SLOT_W'(SLOTS - 1)) begin
            visiting <= 1'b0;
          end
        end
        if (round_counter != '1) begin
          round_counter <= round_counter + 1'b1;
        end
      end
    end
  end

  // s0: select the slot and its sector
  logic [1:0]                     v_sector;
  logic [SLOT_W-1:0]              v_index;
  logic [SLOT_W-1:0]              v_slot;
  logic [SPS-1:0]                 sector_active;
  logic [SPS-1:0][LAG_W-1:0]      sector_lag;
  logic [SPS-1:0][9:0]            sector_start_chip;
  logic [SPS-1:0][2:0]            sector_start_phase;
  logic [11:0]                    visit_start;

  assign v_sector = visit_count[1:0];
  assign v_index = visit_count >> 2;
  assign v_slot = SLOT_W'(32'(v_sector) * SPS + 32'(v_index));
  assign visit_start = 12'(slot_start[v_slot]);

  always_comb begin
    for (int j = 0; j < SPS; j++) begin
      sector_active[j] = slot_open[v_sector * SPS + j] || slot_drain[v_sector * SPS + j];
      sector_lag[j] = slot_lag[v_sector * SPS + j];
      sector_start_chip[j] = slot_start_chip[v_sector * SPS + j];
      sector_start_phase[j] = slot_start_phase[v_sector * SPS + j];
    end
  end

  logic                           s1_valid;
  logic                           s1_last;
  logic [SLOT_W-1:0]              s1_slot;
  logic [1:0]                     s1_sector;
  logic [SLOT_W-1:0]              s1_index;
  logic                           s1_open;
  logic                           s1_drain;
  logic [11:0]                    s1_start;
  logic [LAG_W-1:0]               s1_lag;
  logic [CHIP_W-1:0]              s1_chip;
  logic [9:0]                     s1_start_chip;
  logic [2:0]                     s1_start_phase;
  logic [SPS-1:0]                 s1_sector_active;
  logic [SPS-1:0][LAG_W-1:0]      s1_sector_lag;
  logic [SPS-1:0][9:0]            s1_sector_start_chip;
  logic [SPS-1:0][2:0]            s1_sector_start_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= visiting;
      s1_last <= visiting && visit_count == SLOT_W'(SLOTS - 1);
    end
  end

  always_ff @(posedge clock) begin
    s1_slot <= v_slot;
    s1_sector <= v_sector;
    s1_index <= v_index;
    s1_open <= slot_open[v_slot];
    s1_drain <= slot_drain[v_slot];
    s1_start <= visit_start;
    s1_lag <= sector_lag[v_index];
    s1_chip <= slot_chip[v_slot];
    s1_start_chip <= sector_start_chip[v_index];
    s1_start_phase <= sector_start_phase[v_index];
    s1_sector_active <= sector_active;
    s1_sector_lag <= sector_lag;
    s1_sector_start_chip <= sector_start_chip;
    s1_sector_start_phase <= sector_start_phase;
  end

  // s1: window, eligibility terms, strength order, chip grid offsets
  logic [11:0]                    window;
  logic [11:0]                    limit;
  logic [SPS-1:0]                 stronger;
  logic [SPS-1:0][9:0]            chip_offset;
  logic [SPS-1:0][2:0]            phase_offset;

  always_comb begin
    window = s1_start + 12'({s1_chip, 2'b00}) + 12'(s1_chip);
    limit = s1_drain ? release_limit : base_limit - 12'(s1_lag);

    for (int j = 0; j < SPS; j++) begin
      stronger[j] = s1_sector_active[j] && SLOT_W'(j) != s1_index && s1_sector_lag[j] < s1_lag;
      if (s1_start_phase >= s1_sector_start_phase[j]) begin
        chip_offset[j] = s1_start_chip - s1_sector_start_chip[j];
        phase_offset[j] = s1_start_phase - s1_sector_start_phase[j];
      end else begin
        chip_offset[j] = s1_start_chip - s1_sector_start_chip[j] - 10'd1;
        phase_offset[j] = s1_start_phase + 3'd5 - s1_sector_start_phase[j];
      end
    end
  end

  logic                           s2_valid;
  logic                           s2_last;
  logic [SLOT_W-1:0]              s2_slot;
  logic [1:0]                     s2_sector;
  logic                           s2_open;
  logic                           s2_drain;
  logic [11:0]                    s2_window;
  logic [11:0]                    s2_limit;
  logic [CHIP_W-1:0]              s2_chip;
  logic [SPS-1:0]                 s2_stronger;
  logic [SPS-1:0][9:0]            s2_chip_offset;
  logic [SPS-1:0][2:0]            s2_phase_offset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_last <= s1_last;
    end
  end

  always_ff @(posedge clock) begin
    s2_slot <= s1_slot;
    s2_sector <= s1_sector;
    s2_open <= s1_open;
    s2_drain <= s1_drain;
    s2_window <= window;
    s2_limit <= limit;
    s2_chip <= s1_chip;
    s2_stronger <= stronger;
    s2_chip_offset <= chip_offset;
    s2_phase_offset <= phase_offset;
  end

  // s2: eligibility, the two chips of each slot under the window
  logic signed [11:0]             slack;
  logic                           eligible;
  logic [SPS-1:0][1:0]            chip_data;
  logic [SPS-1:0][1:0]            chip_late;
  logic [SPS-1:0][1:0]            chip_preamble;
  logic [SPS-1:0][1:0]            chip_odd;
  logic [SPS-1:0][1:0][8:0]       chip_bit;

  always_comb begin
    slack = s2_limit - s2_window;
    eligible = slack >= 0;

    for (int j = 0; j < SPS; j++) begin
      logic [9:0]      offset;
      logic [1:0]      preamble;
      logic [1:0]      data;
      logic [1:0]      late;
      logic [1:0]      odd;
      logic [1:0][8:0] bit_ahead;

      offset = s2_chip_offset[j];
      for (int h = 0; h < 2; h++) begin
        logic signed [10:0] chip;
        logic signed [10:0] chip_ahead;

        chip = signed'(11'(s2_chip)) + signed'({offset[9], offset}) + 11'(h);
        chip_ahead = signed'(11'(s2_chip)) + signed'({offset[9], offset}) + 11'(h + 2);
        preamble[h] = chip >= 0 && chip < 16 && PREAMBLE_PULSES[chip[3:0]];
        data[h] = chip >= 16;
        late[h] = chip > 127;
        odd[h] = chip[0];

        // bit number plus nine, so that the history index is one subtraction from the decided count
        bit_ahead[h] = 9'(chip_ahead >>> 1);
      end
      chip_preamble[j] = preamble;
      chip_data[j] = data;
      chip_late[j] = late;
      chip_odd[j] = odd;
      chip_bit[j] = bit_ahead;
    end
  end

  logic                           s3_last;
  logic                           s3_process;
  logic                           s3_release;
  logic [SLOT_W-1:0]              s3_slot;
  logic [1:0]                     s3_sector;
  logic [RING_INDEX_W-1:0]        s3_window;
  logic [CHIP_W-1:0]              s3_chip;
  logic [SPS-1:0]                 s3_stronger;
  logic [SPS-1:0][2:0]            s3_phase_offset;
  logic [SPS-1:0][1:0]            s3_chip_data;
  logic [SPS-1:0][1:0]            s3_chip_late;
  logic [SPS-1:0][1:0]            s3_chip_preamble;
  logic [SPS-1:0][1:0]            s3_chip_odd;
  logic [SPS-1:0][1:0][8:0]       s3_chip_bit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s3_last <= 1'b0;
      s3_process <= 1'b0;
      s3_release <= 1'b0;
    end else begin
      s3_last <= s2_last;
      s3_process <= s2_valid && s2_open && eligible;
      s3_release <= s2_valid && s2_drain && eligible;
    end
  end

  always_ff @(posedge clock) begin
    s3_slot <= s2_slot;
    s3_sector <= s2_sector;
    s3_window <= s2_window[RING_INDEX_W-1:0];
    s3_chip <= s2_chip;
    s3_stronger <= s2_stronger;
    s3_phase_offset <= s2_phase_offset;
    s3_chip_data <= chip_data;
    s3_chip_late <= chip_late;
    s3_chip_preamble <= chip_preamble;
    s3_chip_odd <= chip_odd;
    s3_chip_bit <= chip_bit;
  end

  // s3: window request, history index of both chips
  logic [SPS-1:0][1:0]            chip_known;
  logic [SPS-1:0][1:0][4:0]       chip_index;
  logic [SPS-1:0][31:0]           sector_history;

  // the chip counter and history are read in one cycle, so they are always one snapshot
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      ring_read_valid[s] = s3_process && s3_sector == 2'(s);
      ring_read_start[s] = s3_window;
    end

    for (int j = 0; j < SPS; j++) begin
      logic [6:0]        decided_half;
      logic              uncertain;
      logic [1:0][8:0]   bit_ahead;
      logic [1:0]        data;
      logic [1:0]        late;
      logic [1:0]        known;
      logic [1:0][4:0]   index_low;

      decided_half = 7'(slot_chip[s3_sector * SPS + j] >> 1);
      uncertain = slot_uncertain[s3_sector * SPS + j];
      sector_history[j] = slot_history[s3_sector * SPS + j];
      bit_ahead = s3_chip_bit[j];
      data = s3_chip_data[j];
      late = s3_chip_late[j];
      for (int h = 0; h < 2; h++) begin
        logic signed [9:0] index;

        index = signed'({3'd0, decided_half}) - signed'({1'b0, bit_ahead[h]});
        known[h] = data[h] && index >= 0 && index <= 31 && !(uncertain && late[h]);
        index_low[h] = index[4:0];
      end
      chip_known[j] = known;
      chip_index[j] = index_low;
    end
  end

  logic                           s4_last;
  logic                           s4_process;
  logic                           s4_release;
  logic [SLOT_W-1:0]              s4_slot;
  logic [1:0]                     s4_sector;
  logic [CHIP_W-1:0]              s4_chip;
  logic [SPS-1:0]                 s4_stronger;
  logic [SPS-1:0][2:0]            s4_phase_offset;
  logic [SPS-1:0][1:0]            s4_chip_known;
  logic [SPS-1:0][1:0]            s4_chip_preamble;
  logic [SPS-1:0][1:0]            s4_chip_odd;
  logic [SPS-1:0][1:0][4:0]       s4_chip_index;
  logic [SPS-1:0][31:0]           s4_history;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s4_last <= 1'b0;
      s4_process <= 1'b0;
      s4_release <= 1'b0;
    end else begin
      s4_last <= s3_last;
      s4_process <= s3_process;
      s4_release <= s3_release;
    end
  end

  always_ff @(posedge clock) begin
    s4_slot <= s3_slot;
    s4_sector <= s3_sector;
    s4_chip <= s3_chip;
    s4_stronger <= s3_stronger;
    s4_phase_offset <= s3_phase_offset;
    s4_chip_known <= chip_known;
    s4_chip_preamble <= s3_chip_preamble;
    s4_chip_odd <= s3_chip_odd;
    s4_chip_index <= chip_index;
    s4_history <= sector_history;
  end

  // s4: pulses of the stronger slots and their overlap with the window
  logic [SPS-1:0][2:0]            overlap;

  always_comb begin
    for (int j = 0; j < SPS; j++) begin
      logic [31:0]     history;
      logic [1:0][4:0] index;
      logic [1:0]      known;
      logic [1:0]      odd;
      logic [1:0]      preamble;
      logic [1:0]      pair;

      history = s4_history[j];
      index = s4_chip_index[j];
      known = s4_chip_known[j];
      odd = s4_chip_odd[j];
      preamble = s4_chip_preamble[j];
      for (int h = 0; h < 2; h++) begin
        if (known[h]) begin
          pair[h] = history[index[h]] ^ odd[h];
        end else begin
          pair[h] = preamble[h];
        end
      end

      case ({s4_stronger[j], pair})
        3'b101: overlap[j] = 3'd5 - s4_phase_offset[j];
        3'b110: overlap[j] = s4_phase_offset[j];
        3'b111: overlap[j] = 3'd5;
        default: overlap[j] = 3'd0;
      endcase
    end
  end

  logic                           s5_last;
  logic                           s5_process;
  logic                           s5_release;
  logic [SLOT_W-1:0]              s5_slot;
  logic [1:0]                     s5_sector;
  logic [CHIP_W-1:0]              s5_chip;
  logic [SPS-1:0][2:0]            s5_overlap;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s5_last <= 1'b0;
      s5_process <= 1'b0;
      s5_release <= 1'b0;
    end else begin
      s5_last <= s4_last;
      s5_process <= s4_process;
      s5_release <= s4_release;
    end
  end

  always_ff @(posedge clock) begin
    s5_slot <= s4_slot;
    s5_sector <= s4_sector;
    s5_chip <= s4_chip;
    s5_overlap <= overlap;
  end

  // s5: energy each stronger slot places in the window, in fifths
  logic [SPS-1:0][21:0]           share;

  // amplitude is fixed while a slot is used, so it is read here rather than carried
  always_comb begin
    for (int j = 0; j < SPS; j++) begin
      logic [AMP_W-1:0] amplitude;
      logic [2:0]       samples;

      amplitude = slot_amplitude[s5_sector * SPS + j];
      samples = s5_overlap[j];
      share[j] = (samples[0] ? 22'(amplitude) : 22'd0) + (samples[1] ? 22'({amplitude, 1'b0}) : 22'd0) + (samples[2] ? 22'({amplitude, 2'b00}) : 22'd0);
    end
  end

  logic                           s6_last;
  logic                           s6_process;
  logic                           s6_release;
  logic [SLOT_W-1:0]              s6_slot;
  logic [1:0]                     s6_sector;
  logic [CHIP_W-1:0]              s6_chip;
  logic [SPS-1:0][21:0]           s6_share;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s6_last <= 1'b0;
      s6_process <= 1'b0;
      s6_release <= 1'b0;
    end else begin
      s6_last <= s5_last;
      s6_process <= s5_process;
      s6_release <= s5_release;
    end
  end

  always_ff @(posedge clock) begin
    s6_slot <= s5_slot;
    s6_sector <= s5_sector;
    s6_chip <= s5_chip;
    s6_share <= share;
  end

  // s6: sums of four shares
  logic [GROUPS-1:0][24:0]        group_sum;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < SPS) begin
          group_sum[g] = group_sum[g] + 25'(s6_share[4 * g + k]);
        end
      end
    end
  end

  logic                           s7_last;
  logic                           s7_process;
  logic                           s7_release;
  logic [SLOT_W-1:0]              s7_slot;
  logic [1:0]                     s7_sector;
  logic [CHIP_W-1:0]              s7_chip;
  logic [GROUPS-1:0][24:0]        s7_group_sum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s7_last <= 1'b0;
      s7_process <= 1'b0;
      s7_release <= 1'b0;
    end else begin
      s7_last <= s6_last;
      s7_process <= s6_process;
      s7_release <= s6_release;
    end
  end

  always_ff @(posedge clock) begin
    s7_slot <= s6_slot;
    s7_sector <= s6_sector;
    s7_chip <= s6_chip;
    s7_group_sum <= group_sum;
  end

  // s7: interference
  logic [24:0]                    interference;

  always_comb begin
    interference = '0;
    for (int g = 0; g < GROUPS; g++) begin
      interference = interference + s7_group_sum[g];
    end
  end

  logic                           s8_last;
  logic                           s8_process;
  logic                           s8_release;
  logic [SLOT_W-1:0]              s8_slot;
  logic [1:0]                     s8_sector;
  logic [CHIP_W-1:0]              s8_chip;
  logic [24:0]                    s8_interference;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s8_last <= 1'b0;
      s8_process <= 1'b0;
      s8_release <= 1'b0;
    end else begin
      s8_last <= s7_last;
      s8_process <= s7_process;
      s8_release <= s7_release;
    end
  end

  always_ff @(posedge clock) begin
    s8_slot <= s7_slot;
    s8_sector <= s7_sector;
    s8_chip <= s7_chip;
    s8_interference <= interference;
  end

  // s8: chip energy of the window
  logic [4:0][SAMPLE_W-1:0]       samples;
  logic [18:0]                    energy;

  always_comb begin
    samples = ring_window[s8_sector];
    energy = '0;
    for (int k = 0; k < 5; k++) begin
      energy = energy + 19'(samples[k]);
    end
  end

  logic                           s9_last;
  logic                           s9_process;
  logic                           s9_release;
  logic [SLOT_W-1:0]              s9_slot;
  logic [CHIP_W-1:0]              s9_chip;
  logic [24:0]                    s9_interference;
  logic [18:0]                    s9_energy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s9_last <= 1'b0;
      s9_process <= 1'b0;
      s9_release <= 1'b0;
    end else begin
      s9_last <= s8_last;
      s9_process <= s8_process && ring_window_valid[s8_sector];
      s9_release <= s8_release;
    end
  end

  always_ff @(posedge clock) begin
    s9_slot <= s8_slot;
    s9_chip <= s8_chip;
    s9_interference <= s8_interference;
    s9_energy <= energy;
  end

  // s9: residual, saturated to 22 bits
  logic signed [26:0]             difference;
  logic signed [21:0]             residual;

  always_comb begin
    difference = 27'({s9_energy, 2'b00}) + 27'(s9_energy) - 27'(s9_interference);
    if (difference > 27'sd2097151) begin
      residual = 22'sd2097151;
    end else if (difference < -27'sd2097152) begin
      residual = -22'sd2097152;
    end else begin
      residual = 22'(difference);
    end
  end

  logic                           s10_last;
  logic                           s10_process;
  logic                           s10_release;
  logic [SLOT_W-1:0]              s10_slot;
  logic [CHIP_W-1:0]              s10_chip;
  logic signed [21:0]             s10_residual;
  logic signed [21:0]             s10_first_residual;
  logic [AMP_W-1:0]               s10_amplitude;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s10_last <= 1'b0;
      s10_process <= 1'b0;
      s10_release <= 1'b0;
    end else begin
      s10_last <= s9_last;
      s10_process <= s9_process;
      s10_release <= s9_release;
    end
  end

  always_ff @(posedge clock) begin
    s10_slot <= s9_slot;
    s10_chip <= s9_chip;
    s10_residual <= residual;
    s10_first_residual <= slot_residual[s9_slot];
    s10_amplitude <= slot_amplitude[s9_slot];
  end

  // s10: bit and margin
  logic signed [22:0]             rise;
  logic [21:0]                    fall;
  logic                           decided_bit;
  logic [21:0]                    margin;

  always_comb begin
    rise = 23'(s10_first_residual) - 23'(s10_residual);
    fall = 22'(23'(s10_residual) - 23'(s10_first_residual));
    decided_bit = rise > 0;
    margin = decided_bit ? 22'(rise) : fall;
  end

  logic                           s11_last;
  logic                           s11_process;
  logic                           s11_release;
  logic [SLOT_W-1:0]              s11_slot;
  logic [CHIP_W-1:0]              s11_chip;
  logic [22:0]                    s11_fraction_amplitude;
  logic [21:0]                    s11_residual;
  logic [21:0]                    s11_first_residual;
  logic                           s11_bit;
  logic [21:0]                    s11_margin;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s11_last <= 1'b0;
      s11_process <= 1'b0;
      s11_release <= 1'b0;
    end else begin
      s11_last <= s10_last;
      s11_process <= s10_process;
      s11_release <= s10_release;
    end
  end

  always_ff @(posedge clock) begin
    s11_slot <= s10_slot;
    s11_chip <= s10_chip;
    s11_fraction_amplitude <= 23'(flag_fraction) * 23'(s10_amplitude);
    s11_residual <= s10_residual;
    s11_first_residual <= s10_first_residual;
    s11_bit <= decided_bit;
    s11_margin <= margin;
  end

  // s11: flag and margin code
  logic                           flagged;
  logic [7:0]                     margin_code;

  always_comb begin
    flagged = 27'({s11_margin, 4'b0000}) < 27'({s11_fraction_amplitude, 2'b00}) + 27'(s11_fraction_amplitude);
    margin_code = 8'(s11_margin);
    for (int e = 3; e < 22; e++) begin
      if (s11_margin[e]) begin
        margin_code = {5'(e - 2), 3'(s11_margin >> (e - 3))};
      end
    end
  end

  logic                           s12_last;
  logic                           s12_process;
  logic                           s12_release;
  logic [SLOT_W-1:0]              s12_slot;
  logic [CHIP_W-1:0]              s12_chip;
  logic [21:0]                    s12_residual;
  logic [21:0]                    s12_first_residual;
  logic                           s12_bit;
  logic                           s12_flagged;
  logic [7:0]                     s12_margin_code;
  logic                           s12_long;
  logic                           s12_uncertain;
  logic [2:0]                     s12_flag_count;
  logic [FLAGS-1:0][POSITION_W-1:0] s12_flag_position;
  logic [FLAGS-1:0][7:0]          s12_flag_code;
  logic [2:0]                     s12_short_count;
  logic [FLAGS-1:0][5:0]          s12_short_position;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s12_last <= 1'b0;
      s12_process <= 1'b0;
      s12_release <= 1'b0;
    end else begin
      s12_last <= s11_last;
      s12_process <= s11_process;
      s12_release <= s11_release;
    end
  end

  always_ff @(posedge clock) begin
    s12_slot <= s11_slot;
    s12_chip <= s11_chip;
    s12_residual <= s11_residual;
    s12_first_residual <= s11_first_residual;
    s12_bit <= s11_bit;
    s12_flagged <= flagged;
    s12_margin_code <= margin_code;
    s12_long <= slot_long[s11_slot];
    s12_uncertain <= slot_uncertain[s11_slot];
    s12_flag_count <= slot_flag_count[s11_slot];
    s12_flag_position <= slot_flag_position[s11_slot];
    s12_flag_code <= slot_flag_code[s11_slot];
    s12_short_count <= slot_short_count[s11_slot];
    s12_short_position <= slot_short_position[s11_slot];
  end

  // s12: flag list and end of message
  logic                           second_chip;
  logic [POSITION_W-1:0]          position;
  logic                           insert;
  logic [FLAGS-1:0]               keep;
  logic [2:0]                     next_count;
  logic [FLAGS-1:0][POSITION_W-1:0] next_position;
  logic [FLAGS-1:0][7:0]          next_code;
  logic                           next_long;
  logic                           next_uncertain;
  logic [CHIP_W-1:0]              next_chip;
  logic [2:0]                     next_short_count;
  logic [FLAGS-1:0][5:0]          next_short_position;
  logic                           drain;

  always_comb begin
    second_chip = s12_chip[0];
    position = POSITION_W'((s12_chip - 8'd17) >> 1);
    insert = s12_process && second_chip && s12_flagged && (s12_flag_count < 3'd5 || s12_margin_code < s12_flag_code[FLAGS-1]);

    // the list stays ordered by code, so the entries kept form a prefix
    for (int k = 0; k < FLAGS; k++) begin
      keep[k] = 3'(k) < s12_flag_count && s12_flag_code[k] <= s12_margin_code;
    end

    next_count = s12_flag_count;
    next_position = s12_flag_position;
    next_code = s12_flag_code;
    if (insert) begin
      next_count = s12_flag_count == 3'd5 ? 3'd5 : s12_flag_count + 3'd1;
      for (int k = 0; k < FLAGS; k++) begin
        if (keep[k]) begin
          next_position[k] = s12_flag_position[k];
          next_code[k] = s12_flag_code[k];
        end else if (k == 0 || keep[k - 1]) begin
          next_position[k] = position;
          next_code[k] = s12_margin_code;
        end else begin
          next_position[k] = s12_flag_position[k - 1];
          next_code[k] = s12_flag_code[k - 1];
        end
      end
    end

    next_long = s12_long;
    next_uncertain = s12_uncertain;
    if (s12_process && s12_chip == 8'd17) begin
      next_long = s12_bit;
      next_uncertain = s12_flagged;
    end

    next_short_count = s12_short_count;
    next_short_position = s12_short_position;
    if (s12_process && s12_chip == 8'(SHORT_LAST_CHIP) && s12_uncertain) begin
      next_short_count = next_count;
      for (int k = 0; k < FLAGS; k++) begin
        next_short_position[k] = 6'(next_position[k]);
      end
    end

    next_chip = s12_process ? s12_chip + 8'd1 : s12_chip;
    drain = s12_process && ((s12_chip == 8'(SHORT_LAST_CHIP) && !next_long && !next_uncertain) || s12_chip == 8'(LONG_LAST_CHIP));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      writeback_shift <= 1'b0;
      writeback_drain <= 1'b0;
      writeback_release <= 1'b0;
      round_done <= 1'b0;
    end else begin
      writeback_valid <= s12_process || s12_release;
      writeback_shift <= s12_process && second_chip;
      writeback_drain <= drain;
      writeback_release <= s12_release;
      round_done <= s12_last;
    end
  end

  always_ff @(posedge clock) begin
    writeback_slot <= s12_slot;
    writeback_chip <= next_chip;
    writeback_residual <= s12_process && !second_chip ? s12_residual : s12_first_residual;
    writeback_bit <= s12_bit;
    writeback_long <= next_long;
    writeback_uncertain <= next_uncertain;
    writeback_flag_count <= next_count;
    writeback_flag_position <= next_position;
    writeback_flag_code <= next_code;
    writeback_short_count <= next_short_count;
    writeback_short_position <= next_short_position;
  end

  assign round_cycles = round_counter;

endmodule
