module sqr_bit_assigner
  import sqr_pkg::*;
#(
  parameter int SLOTS_PER_SECTOR = 8,
  localparam int SLOTS = SECTORS * SLOTS_PER_SECTOR,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int MEMBER_W = $clog2(SLOTS_PER_SECTOR),
  localparam int LEVEL_W = 5,
  localparam int CODE_W = 6,
  localparam int RESIDUAL_W = 17
) (
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic [3:0]                            flag_fraction,
  input  logic                                  sample_valid,
  input  logic [INDEX_W-1:0]                    sample_index,

  input  logic [SLOTS-1:0]                      slot_open,
  input  logic [SLOTS-1:0]                      slot_drain,
  input  logic [SLOTS-1:0][15:0]                slot_tracked,
  input  logic [SLOTS-1:0][LEVEL_W-1:0]         slot_lag,
  input  logic [SLOTS-1:0][10:0]                slot_grid,
  input  logic [SLOTS-1:0][2:0]                 slot_phase,
  input  logic [SLOTS-1:0][CHIP_W-1:0]          slot_chip,
  input  logic [SLOTS-1:0]                      slot_uncertain,
  input  logic [SLOTS-1:0][31:0]                slot_history,

  output logic [SLOT_W-1:0]                     read_slot,
  input  logic [RESIDUAL_W-1:0]                 read_residual,
  input  logic [15:0]                           read_tracked,
  input  logic [1:0]                            read_vote,
  input  logic                                  read_quiet,

  output logic [SLOT_W-1:0]                     list_slot,
  input  logic                                  list_long,
  input  logic                                  list_uncertain,
  input  logic [CHIP_W-1:0]                     list_chip,
  input  logic [10:0]                           list_grid,
  input  logic [2:0]                            list_phase,
  input  logic [2:0]                            list_flag_count,
  input  logic [FLAGS-1:0][POSITION_W-1:0]      list_flag_position,
  input  logic [FLAGS-1:0][CODE_W-1:0]          list_flag_code,
  input  logic [EMPTY_W-1:0]                    list_empty_count,

  output logic                                  writeback_valid,
  output logic [SLOT_W-1:0]                     writeback_slot,
  output logic [CHIP_W-1:0]                     writeback_chip,
  output logic [15:0]                           writeback_tracked,
  output logic [1:0]                            writeback_vote,
  output logic                                  writeback_move,
  output logic [10:0]                           writeback_grid,
  output logic [2:0]                            writeback_phase,
  output logic [RESIDUAL_W-1:0]                 writeback_residual,
  output logic                                  writeback_quiet,
  output logic                                  writeback_long,
  output logic                                  writeback_uncertain,
  output logic [2:0]                            writeback_flag_count,
  output logic [EMPTY_W-1:0]                    writeback_empty_count,
  output logic                                  writeback_shift,
  output logic                                  writeback_bit,
  output logic                                  writeback_insert,
  output logic [FLAGS-1:0][POSITION_W-1:0]      writeback_flag_position,
  output logic [FLAGS-1:0][CODE_W-1:0]          writeback_flag_code,
  output logic                                  writeback_freeze,
  output logic [2:0]                            writeback_short_count,
  output logic [FLAGS-1:0][5:0]                 writeback_short_position,
  output logic                                  writeback_drain,
  output logic                                  writeback_release,

  output logic [SECTORS-1:0]                    ring_read_valid,
  output logic [SECTORS-1:0][RING_INDEX_W-1:0]  ring_read_start,
  input  logic [SECTORS-1:0]                    ring_window_valid,
  input  logic [SECTORS-1:0][4:0][SAMPLE_W-1:0] ring_window,

  output logic                                  round_done,
  output logic [15:0]                           round_cycles
);

  localparam int SPS = SLOTS_PER_SECTOR;
  localparam int GROUPS = (SLOTS_PER_SECTOR + 1) / 2;
  localparam int RELEASE_LAG = BASE_LAG + MAX_EXTRA_LAG + 8;
  localparam logic [15:0] PREAMBLE_PULSES = 16'h0285;

  // slot fields by sector and slot within the sector
  logic                 open_view [SECTORS][SPS];
  logic                 drain_view [SECTORS][SPS];
  logic [15:0]          tracked_view [SECTORS][SPS];
  logic [LEVEL_W-1:0]   lag_view [SECTORS][SPS];
  logic [10:0]          grid_view [SECTORS][SPS];
  logic [2:0]           phase_view [SECTORS][SPS];
  logic [CHIP_W-1:0]    chip_view [SECTORS][SPS];
  logic                 uncertain_view [SECTORS][SPS];
  logic [31:0]          history_view [SECTORS][SPS];
  logic [4:0][SAMPLE_W-1:0] window_view [SECTORS];

  for (genvar s = 0; s < SECTORS; s++) begin : g_view
    assign window_view[s] = ring_window[s];
    for (genvar j = 0; j < SPS; j++) begin : g_slot
      assign open_view[s][j] = slot_open[s * SPS + j];
      assign drain_view[s][j] = slot_drain[s * SPS + j];
      assign tracked_view[s][j] = slot_tracked[s * SPS + j];
      assign lag_view[s][j] = slot_lag[s * SPS + j];
      assign grid_view[s][j] = slot_grid[s * SPS + j];
      assign phase_view[s][j] = slot_phase[s * SPS + j];
      assign chip_view[s][j] = slot_chip[s * SPS + j];
      assign uncertain_view[s][j] = slot_uncertain[s * SPS + j];
      assign history_view[s][j] = slot_history[s * SPS + j];
    end
  end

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
  logic [10:0]       base_limit;
  logic [10:0]       release_limit;
  logic              visiting;
  logic [SLOT_W-1:0] visit_count;
  logic [15:0]       round_counter;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      base_limit <= '0;
      release_limit <= '0;
      visiting <= 1'b0;
      visit_count <= '0;
      round_counter <= '0;
    end else begin
      if (tick) begin
        base_limit <= 11'(sample_index[10:0] - 11'(BASE_LAG));
        release_limit <= 11'(sample_index[10:0] - 11'(RELEASE_LAG));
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

  assign round_cycles = round_counter;

  // s0: select the slot
  logic [1:0]        visit_sector;
  logic [MEMBER_W-1:0] visit_index;
  logic [SLOT_W-1:0] visit_slot;

  assign visit_sector = visit_count[1:0];
  assign visit_index = MEMBER_W'(visit_count >> 2);
  assign visit_slot = SLOT_W'(32'(visit_sector) * SPS + 32'(visit_index));

  logic               s1_valid;
  logic               s1_last;
  logic [1:0]         s1_sector;
  logic [MEMBER_W-1:0] s1_index;
  logic               s1_open;
  logic               s1_drain;
  logic [10:0]        s1_grid;
  logic [2:0]         s1_phase;
  logic [CHIP_W-1:0]  s1_chip;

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
    s1_sector <= visit_sector;
    s1_index <= visit_index;
    s1_open <= open_view[visit_sector][visit_index];
    s1_drain <= drain_view[visit_sector][visit_index];
    s1_grid <= grid_view[visit_sector][visit_index];
    s1_phase <= phase_view[visit_sector][visit_index];
    s1_chip <= chip_view[visit_sector][visit_index];
  end

  // s1: window, limit, strength order and the chip of each slot under the window
  logic [10:0]                grid_chip;
  logic [10:0]                window;
  logic [10:0]                limit;
  logic [LEVEL_W-1:0]         sector_lag [SPS];
  logic [LEVEL_W-1:0]         visited_lag;
  logic [SPS-1:0]             stronger;
  logic [SPS-1:0]             other;
  logic [SPS-1:0][2:0]        phase_offset;
  logic [SPS-1:0][10:0]       chip_under;
  logic [10:0]                chip_base;

  always_comb begin
    // the visited slot's lag is read in this cycle with the others, so a push that lands during the visit is seen by all of them or none
    for (int j = 0; j < SPS; j++) begin
      sector_lag[j] = lag_view[s1_sector][j];
    end
    visited_lag = sector_lag[s1_index];

    grid_chip = s1_grid + 11'(s1_chip);
    chip_base = 11'(s1_chip) + 11'(s1_grid[9:0]);
    window = 11'({grid_chip, 2'b00}) + grid_chip + 11'(s1_phase);
    limit = s1_drain ? release_limit : base_limit - 11'({visited_lag, 4'b0000}) + 11'(visited_lag);

    for (int j = 0; j < SPS; j++) begin
      logic               active;
      logic [9:0]         grid;
      logic [2:0]         phase;
      logic               borrow;
      logic [10:0]        difference;

      active = open_view[s1_sector][j] || drain_view[s1_sector][j];
      grid = grid_view[s1_sector][j][9:0];
      phase = phase_view[s1_sector][j];
      other[j] = active && MEMBER_W'(j) != s1_index;
      stronger[j] = other[j] && sector_lag[j] < visited_lag;
      borrow = s1_phase < phase;
      phase_offset[j] = borrow ? s1_phase + 3'd5 - phase : s1_phase - phase;
      difference = 11'(s1_grid[9:0]) - 11'(grid) - 11'(borrow);

      // the chip plus the sign-extended 10-bit grid offset, with one carry chain after the slot select;
      // the extension only flips bit 10, when the offset leaves -512 to 511
      chip_under[j] = (chip_base - 11'(grid) - 11'(borrow)) ^ {difference[10] ^ difference[9], 10'd0};
    end
  end

  logic                 s2_valid;
  logic                 s2_last;
  logic [CHIP_W-1:0]    s2_chip [SPS];
  logic [31:0]          s2_history [SPS];
  logic                 s2_uncertain [SPS];
  logic [SLOT_W-1:0]    s2_slot;
  logic [1:0]           s2_sector;
  logic                 s2_open;
  logic                 s2_drain;
  logic [10:0]          s2_window;
  logic [10:0]          s2_limit;
  logic [SPS-1:0]       s2_stronger;
  logic [SPS-1:0]       s2_other;
  logic [SPS-1:0][2:0]  s2_phase_offset;
  logic [SPS-1:0][10:0] s2_chip_under;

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
    s2_slot <= SLOT_W'(32'(s1_sector) * SPS + 32'(s1_index));
    s2_sector <= s1_sector;
    s2_open <= s1_open;
    s2_drain <= s1_drain;
    s2_window <= window;
    s2_limit <= limit;
    s2_stronger <= stronger;
    s2_other <= other;
    s2_phase_offset <= phase_offset;
    s2_chip_under <= chip_under;
    // the chip counter, history and uncertain bit are read in one cycle, so they are one snapshot
    for (int j = 0; j < SPS; j++) begin
      s2_chip[j] <= chip_view[s1_sector][j];
      s2_history[j] <= history_view[s1_sector][j];
      s2_uncertain[j] <= uncertain_view[s1_sector][j];
    end
  end

  // s2: eligibility, window request, pulses under the window
  logic                eligible;
  logic                isolated;
  logic                process_visit;
  logic                release_visit;
  logic [SPS-1:0][2:0] overlap;

  always_comb begin
    eligible = signed'(s2_limit - s2_window) >= 11'sd0;
    process_visit = s2_valid && s2_open && eligible;
    release_visit = s2_valid && s2_drain && eligible;

    for (int s = 0; s < SECTORS; s++) begin
      ring_read_valid[s] = process_visit && s2_sector == 2'(s);
      ring_read_start[s] = s2_window;
    end

    // no other message of the sector has a chip under the window
    isolated = 1'b1;
    for (int j = 0; j < SPS; j++) begin
      if (s2_other[j] && signed'(s2_chip_under[j]) >= -11'sd1 && signed'(s2_chip_under[j]) <= 11'sd239) begin
        isolated = 1'b0;
      end
    end

    for (int j = 0; j < SPS; j++) begin
      logic [CHIP_W-1:0] chip;
      logic [31:0]       history;
      logic              uncertain;
      logic [6:0]        decided;
      logic signed [10:0] under;
      logic signed [10:0] base;
      logic [1:0]        pulse;

      chip = s2_chip[j];
      history = s2_history[j];
      uncertain = s2_uncertain[j];
      decided = 7'((chip - CHIP_W'(PREAMBLE_CHIPS)) >> 1);
      under = signed'(s2_chip_under[j]);

      // history index of the chip under the window; the next chip's index is one less when this one is odd
      base = signed'(11'(decided)) + 11'sd7 - (under >>> 1);
      for (int h = 0; h < 2; h++) begin
        logic signed [10:0] index;
        logic               known;
        logic               odd;

        index = base - signed'(11'(h == 1 && under[0]));
        odd = under[0] ^ (h == 1);
        known = under >= signed'(11'(16 - h)) && index >= 0 && index <= 31 && !(uncertain && under >= signed'(11'(128 - h)));
        if (known) begin
          pulse[h] = history[index[4:0]] ^ odd;
        end else begin
          pulse[h] = under >= signed'(-11'(h)) && under < signed'(11'(16 - h)) && PREAMBLE_PULSES[4'(unsigned'(under + 11'(h)))];
        end
      end

      case ({s2_stronger[j], pulse})
        3'b101: overlap[j] = 3'd5 - s2_phase_offset[j];
        3'b110: overlap[j] = s2_phase_offset[j];
        3'b111: overlap[j] = 3'd5;
        default: overlap[j] = 3'd0;
      endcase
    end
  end

  logic                s3_process;
  logic                s3_release;
  logic                s3_last;
  logic                s3_isolated;
  logic [SLOT_W-1:0]   s3_slot;
  logic [1:0]          s3_sector;
  logic [SPS-1:0][2:0] s3_overlap;
  logic [15:0]         s3_tracked [SPS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s3_process <= 1'b0;
      s3_release <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s3_process <= process_visit;
      s3_release <= release_visit;
      s3_last <= s2_last;
    end
  end

  always_ff @(posedge clock) begin
    s3_slot <= s2_slot;
    s3_isolated <= isolated;
    s3_sector <= s2_sector;
    s3_overlap <= overlap;
    for (int j = 0; j < SPS; j++) begin
      s3_tracked[j] <= tracked_view[s2_sector][j];
    end
  end

  // s3: shares of the stronger slots, summed in pairs
  logic [GROUPS-1:0][19:0] pair_sum;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pair_sum[g] = '0;
      for (int k = 0; k < 2; k++) begin
        if (2 * g + k < SPS) begin
          pair_sum[g] = pair_sum[g] + 20'(s3_tracked[2 * g + k]) * 20'(s3_overlap[2 * g + k]);
        end
      end
    end
  end

  logic                    s4_process;
  logic                    s4_release;
  logic                    s4_last;
  logic                    s4_isolated;
  logic [SLOT_W-1:0]       s4_slot;
  logic [1:0]              s4_sector;
  logic [GROUPS-1:0][19:0] s4_pair_sum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s4_process <= 1'b0;
      s4_release <= 1'b0;
      s4_last <= 1'b0;
    end else begin
      s4_process <= s3_process;
      s4_release <= s3_release;
      s4_last <= s3_last;
    end
  end

  always_ff @(posedge clock) begin
    s4_slot <= s3_slot;
    s4_isolated <= s3_isolated;
    s4_sector <= s3_sector;
    s4_pair_sum <= pair_sum;
  end

  // s4: interference in two halves
  logic [1:0][21:0] half_sum;

  always_comb begin
    half_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      half_sum[g % 2] = half_sum[g % 2] + 22'(s4_pair_sum[g]);
    end
  end

  // s5 adds the halves, s6 waits for the window
  logic [2:0]              wait_process;
  logic [2:0]              wait_release;
  logic [2:0]              wait_last;
  logic [2:0][SLOT_W-1:0]  wait_slot;
  logic [2:0]              wait_isolated;
  logic [2:0][1:0]         wait_sector;
  logic [1:0][21:0]        wait_half_sum;
  logic [1:0][21:0]        wait_interference;
  logic [21:0]             interference;

  assign interference = wait_half_sum[0] + wait_half_sum[1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wait_process <= '0;
      wait_release <= '0;
      wait_last <= '0;
    end else begin
      wait_process <= {wait_process[1:0], s4_process};
      wait_release <= {wait_release[1:0], s4_release};
      wait_last <= {wait_last[1:0], s4_last};
    end
  end

  always_ff @(posedge clock) begin
    wait_slot <= {wait_slot[1:0], s4_slot};
    wait_isolated <= {wait_isolated[1:0], s4_isolated};
    wait_sector <= {wait_sector[1:0], s4_sector};
    wait_half_sum <= half_sum;
    wait_interference <= {wait_interference[0], interference};
  end

  // s7: window of the visited sector
  logic [1:0] s7_sector;

  assign s7_sector = wait_sector[2];

  logic                     s8_process;
  logic                     s8_release;
  logic                     s8_last;
  logic [SLOT_W-1:0]        s8_slot;
  logic [SAMPLE_W-1:0]      s8_first;
  logic [SAMPLE_W-1:0]      s8_last_sample;
  logic [SAMPLE_W:0]        s8_front_pair;
  logic [SAMPLE_W:0]        s8_back_pair;
  logic [21:0]              s8_interference;
  logic                     s8_isolated;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s8_process <= 1'b0;
      s8_release <= 1'b0;
      s8_last <= 1'b0;
    end else begin
      s8_process <= wait_process[2] && ring_window_valid[s7_sector];
      s8_release <= wait_release[2];
      s8_last <= wait_last[2];
    end
  end

  always_ff @(posedge clock) begin
    s8_slot <= wait_slot[2];
    // the chip energy is summed over two stages: pairs of samples here, the rest in s8
    s8_first <= window_view[s7_sector][0];
    s8_front_pair <= (SAMPLE_W + 1)'(window_view[s7_sector][1]) + (SAMPLE_W + 1)'(window_view[s7_sector][2]);
    s8_back_pair <= (SAMPLE_W + 1)'(window_view[s7_sector][3]) + (SAMPLE_W + 1)'(window_view[s7_sector][4]);
    s8_last_sample <= window_view[s7_sector][4];
    s8_interference <= wait_interference[1];
    s8_isolated <= wait_isolated[2];
  end

  // s8: chip energy of the window
  logic [18:0]        energy;
  logic signed [16:0] early_late;

  always_comb begin
    energy = 19'(s8_first) + 19'(s8_front_pair) + 19'(s8_back_pair);
    early_late = signed'(17'(s8_first)) - signed'(17'(s8_last_sample));
  end

  logic              s9_process;
  logic              s9_release;
  logic              s9_last;
  logic [SLOT_W-1:0] s9_slot;
  logic [18:0]       s9_energy;
  logic [21:0]       s9_interference;
  logic [16:0]       s9_early_late;
  logic              s9_isolated;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s9_process <= 1'b0;
      s9_release <= 1'b0;
      s9_last <= 1'b0;
    end else begin
      s9_process <= s8_process;
      s9_release <= s8_release;
      s9_last <= s8_last;
    end
  end

  always_ff @(posedge clock) begin
    s9_slot <= s8_slot;
    s9_energy <= energy;
    s9_interference <= s8_interference;
    s9_early_late <= early_late;
    s9_isolated <= s8_isolated;
  end

  // s9: residual, divided by 32 and saturated
  logic signed [25:0] difference;
  logic signed [20:0] scaled;
  logic [RESIDUAL_W-1:0] residual;

  always_comb begin
    difference = signed'(26'({s9_energy, 2'b00}) + 26'(s9_energy)) - signed'(26'({s9_interference, 3'b000}));
    scaled = 21'(difference >>> 5);
    if (scaled > 21'sd65535) begin
      residual = RESIDUAL_W'(17'sd65535);
    end else if (scaled < -21'sd65536) begin
      residual = RESIDUAL_W'(-17'sd65536);
    end else begin
      residual = RESIDUAL_W'(scaled);
    end
  end

  logic                  s10_process;
  logic                  s10_release;
  logic                  s10_last;
  logic [SLOT_W-1:0]     s10_slot;
  logic [RESIDUAL_W-1:0] s10_residual;
  logic [16:0]           s10_early_late;
  logic                  s10_isolated;
  logic [RESIDUAL_W-1:0] s10_first_residual;
  logic [15:0]           s10_tracked;
  logic [18:0]           s10_tracked_five;
  logic [1:0]            s10_first_vote;
  logic                  s10_first_quiet;
  logic                  s10_quiet;
  logic [16:0]           s10_quarter;

  assign read_slot = s9_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s10_process <= 1'b0;
      s10_release <= 1'b0;
      s10_last <= 1'b0;
    end else begin
      s10_process <= s9_process;
      s10_release <= s9_release;
      s10_last <= s9_last;
    end
  end

  always_ff @(posedge clock) begin
    s10_slot <= s9_slot;
    s10_residual <= residual;
    s10_early_late <= s9_early_late;
    s10_isolated <= s9_isolated;
    s10_first_residual <= read_residual;
    s10_tracked <= read_tracked;
    s10_tracked_five <= 19'({read_tracked, 2'b00}) + 19'(read_tracked);
    s10_first_vote <= read_vote;
    s10_first_quiet <= read_quiet;
    // raw energy under an eighth of a pulse, before interference is subtracted
    s10_quiet <= s9_energy < 19'(read_tracked);
    s10_quarter <= s9_energy[18:2];
  end

  // s10: bit and margin against the first chip
  logic signed [RESIDUAL_W:0] rise;
  logic [RESIDUAL_W-1:0]      fall;
  logic                       decided_bit;
  logic [RESIDUAL_W-1:0]      margin;

  logic signed [17:0]         early_excess;
  logic signed [17:0]         late_excess;
  logic [1:0]                 chip_vote;

  // a vote is {valid, later}
  always_comb begin
    early_excess = signed'(18'(signed'(s10_early_late))) - signed'(18'(s10_tracked));
    late_excess = -signed'(18'(signed'(s10_early_late))) - signed'(18'(s10_tracked));
    if (s10_isolated && early_excess > 0) begin
      chip_vote = 2'b10;
    end else if (s10_isolated && late_excess > 0) begin
      chip_vote = 2'b11;
    end else begin
      chip_vote = 2'b00;
    end
  end

  // flag threshold, 5 x flag_fraction x tracked
  logic [22:0] threshold;

  assign threshold = 23'(flag_fraction) * 23'(s10_tracked_five);

  always_comb begin
    rise = signed'((RESIDUAL_W + 1)'(signed'(s10_first_residual))) - signed'((RESIDUAL_W + 1)'(signed'(s10_residual)));
    fall = s10_residual - s10_first_residual;
    decided_bit = rise > 0;
    // both differences in parallel, so the margin needs no negation after the sign is known
    margin = rise[RESIDUAL_W] ? fall : RESIDUAL_W'(rise);
  end

  // a bit is empty when the raw energy of both chips lies under an eighth of a pulse
  // The residuals are left out because a stronger slot's subtraction error can cancel a weaker message's pulse.
  logic empty_bit;

  assign empty_bit = s10_first_quiet && s10_quiet;

  // amplitude ceiling
  // Energies add, so the pulse of a bit with a quiet first chip is at most the raw energy of its second chip.
  // A quarter of that energy is twice the pulse in the units of tracked, which leaves split bits of a real message alone.
  logic ceiling_below;

  assign ceiling_below = s10_first_quiet && !s10_quiet && s10_quarter < 17'(s10_tracked);

  logic                             s11_process;
  logic                             s11_release;
  logic                             s11_last;
  logic [SLOT_W-1:0]                s11_slot;
  logic [RESIDUAL_W-1:0]            s11_residual;
  logic [RESIDUAL_W-1:0]            s11_first_residual;
  logic [RESIDUAL_W-1:0]            s11_pulse_residual;
  logic [18:0]                      s11_tracked_five;
  logic                             s11_bit;
  logic [RESIDUAL_W-1:0]            s11_margin;
  logic [16:0]                      s11_threshold;
  logic                             s11_threshold_rest;
  logic [15:0]                      s11_tracked;
  logic [1:0]                       s11_chip_vote;
  logic [1:0]                       s11_first_vote;
  logic                             s11_isolated;
  logic                             s11_long;
  logic                             s11_uncertain;
  logic [CHIP_W-1:0]                s11_chip;
  logic [10:0]                      s11_grid;
  logic [2:0]                       s11_phase;
  logic [2:0]                       s11_flag_count;
  logic [FLAGS-1:0][POSITION_W-1:0] s11_flag_position;
  logic [FLAGS-1:0][CODE_W-1:0]     s11_flag_code;
  logic                             s11_quiet;
  logic                             s11_first_quiet;
  logic                             s11_empty_bit;
  logic [EMPTY_W-1:0]               s11_empty_count;
  logic [15:0]                      s11_ceiling;
  logic                             s11_ceiling_below;

  assign list_slot = s10_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s11_process <= 1'b0;
      s11_release <= 1'b0;
      s11_last <= 1'b0;
    end else begin
      s11_process <= s10_process;
      s11_release <= s10_release;
      s11_last <= s10_last;
    end
  end

  always_ff @(posedge clock) begin
    s11_slot <= s10_slot;
    s11_residual <= s10_residual;
    s11_first_residual <= s10_first_residual;
    // the pulse chip is the first chip of a 1 and the second chip of a 0
    s11_pulse_residual <= decided_bit ? s10_first_residual : s10_residual;
    s11_tracked_five <= s10_tracked_five;
    s11_bit <= decided_bit;
    s11_margin <= margin;
    s11_threshold <= threshold[22:6];
    s11_threshold_rest <= threshold[5:0] != 6'd0;
    s11_tracked <= s10_tracked;
    s11_chip_vote <= chip_vote;
    s11_first_vote <= s10_first_vote;
    s11_isolated <= s10_isolated;
    s11_long <= list_long;
    s11_uncertain <= list_uncertain;
    s11_chip <= list_chip;
    s11_grid <= list_grid;
    s11_phase <= list_phase;
    s11_flag_count <= list_flag_count;
    s11_flag_position <= list_flag_position;
    s11_flag_code <= list_flag_code;
    s11_quiet <= s10_quiet;
    s11_first_quiet <= s10_first_quiet;
    s11_empty_bit <= empty_bit;
    s11_empty_count <= list_empty_count;
    s11_ceiling <= s10_quarter[15:0];
    s11_ceiling_below <= ceiling_below;
  end

  // s11: flag, margin code, flag list and end of message
  logic                             flagged;
  logic [CODE_W-1:0]                margin_code;
  logic [2:0]                       flag_count;
  logic                             second_chip;
  logic [POSITION_W-1:0]            position;
  logic                             insert;
  logic [FLAGS-1:0]                 keep;
  logic [2:0]                       next_count;
  logic [FLAGS-1:0][POSITION_W-1:0] next_position;
  logic [FLAGS-1:0][CODE_W-1:0]     next_code;
  logic                             next_long;
  logic                             next_uncertain;
  logic                             freeze;
  logic                             drain;
  logic                             track;
  logic [RESIDUAL_W-1:0]            pulse_residual;
  logic [1:0]                       pulse_vote;
  logic                             pulse_isolated;
  logic signed [20:0]               step;
  logic signed [17:0]               average;
  logic [15:0]                      next_tracked;
  logic                             move;
  logic [1:0]                       first_vote;
  logic [10:0]                      next_grid;
  logic [2:0]                       next_phase;
  logic [EMPTY_W-1:0]               next_empty_count;

  always_comb begin
    // 64 m < threshold, with the threshold divided by 64 in s10
    flagged = s11_margin < s11_threshold || (s11_margin == s11_threshold && s11_threshold_rest);

    margin_code = CODE_W'(s11_margin);
    for (int e = 1; e < RESIDUAL_W; e++) begin
      if (s11_margin[e]) begin
        margin_code = CODE_W'(2 * e) + CODE_W'(s11_margin[e - 1]);
      end
    end

    // the count is not cleared at allocation, so it reads as zero until the first write-back
    flag_count = s11_chip == CHIP_W'(PREAMBLE_CHIPS) ? 3'd0 : s11_flag_count;
    second_chip = s11_chip[0];
    position = POSITION_W'((s11_chip - 8'd17) >> 1);
    insert = s11_process && second_chip && flagged && (flag_count < 3'd5 || margin_code < s11_flag_code[FLAGS-1]);

    // the list stays ordered by code, so the entries kept form a prefix
    for (int k = 0; k < FLAGS; k++) begin
      keep[k] = 3'(k) < flag_count && s11_flag_code[k] <= margin_code;
    end

    next_count = flag_count;
    next_position = s11_flag_position;
    next_code = s11_flag_code;
    if (insert) begin
      next_count = flag_count == 3'd5 ? 3'd5 : flag_count + 3'd1;
      for (int k = 0; k < FLAGS; k++) begin
        if (keep[k]) begin
          next_position[k] = s11_flag_position[k];
          next_code[k] = s11_flag_code[k];
        end else if (k == 0 || keep[k - 1]) begin
          next_position[k] = position;
          next_code[k] = margin_code;
        end else begin
          next_position[k] = s11_flag_position[k - 1];
          next_code[k] = s11_flag_code[k - 1];
        end
      end
    end

    next_long = s11_long;
    next_uncertain = s11_uncertain;
    if (s11_process && s11_chip == 8'd17) begin
      next_long = s11_bit;
      next_uncertain = flagged;
    end

    // tracking from an isolated pulse chip of a bit that is not flagged
    track = s11_process && second_chip && !flagged;
    pulse_residual = s11_pulse_residual;
    pulse_vote = s11_bit ? s11_first_vote : s11_chip_vote;
    pulse_isolated = s11_bit ? s11_first_vote != 2'b01 : s11_isolated;
    step = signed'(21'({signed'(pulse_residual), 2'b00})) - signed'(21'(s11_tracked_five));
    average = signed'(18'(s11_tracked)) + 18'(step >>> 5);
    if (s11_process && second_chip && s11_ceiling_below) begin
      next_tracked = s11_ceiling;
    end else if (!track || !pulse_isolated) begin
      next_tracked = s11_tracked;
    end else if (average < 0) begin
      next_tracked = '0;
    end else if (average > 18'sd65535) begin
      next_tracked = '1;
    end else begin
      next_tracked = 16'(average);
    end

    move = track && pulse_vote[1];
    next_grid = s11_grid;
    next_phase = s11_phase;
    if (pulse_vote[0]) begin
      next_phase = s11_phase == 3'd4 ? 3'd0 : s11_phase + 3'd1;
      next_grid = s11_phase == 3'd4 ? s11_grid + 11'd1 : s11_grid;
    end else begin
      next_phase = s11_phase == 3'd0 ? 3'd4 : s11_phase - 3'd1;
      next_grid = s11_phase == 3'd0 ? s11_grid - 11'd1 : s11_grid;
    end

    // a first chip that is not isolated is kept as the otherwise unused vote code 01
    first_vote = s11_isolated ? s11_chip_vote : 2'b01;

    // bits 0 to 55 only, which every message has; the count stops at the limit
    next_empty_count = s11_chip == CHIP_W'(PREAMBLE_CHIPS) ? '0 : s11_empty_count;
    if (s11_process && second_chip && s11_chip <= 8'(SHORT_LAST_CHIP) && s11_empty_bit && next_empty_count != EMPTY_W'(EMPTY_LIMIT)) begin
      next_empty_count = next_empty_count + 1'b1;
    end

    freeze = s11_process && s11_chip == 8'(SHORT_LAST_CHIP) && s11_uncertain;
    drain = s11_process && ((s11_chip == 8'(SHORT_LAST_CHIP) && !next_long && !next_uncertain) || s11_chip == 8'(LONG_LAST_CHIP));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      writeback_shift <= 1'b0;
      writeback_move <= 1'b0;
      writeback_insert <= 1'b0;
      writeback_freeze <= 1'b0;
      writeback_drain <= 1'b0;
      writeback_release <= 1'b0;
      round_done <= 1'b0;
    end else begin
      writeback_valid <= s11_process || s11_release;
      writeback_shift <= s11_process && second_chip;
      writeback_move <= move;
      writeback_insert <= insert;
      writeback_freeze <= freeze;
      writeback_drain <= drain;
      writeback_release <= s11_release;
      round_done <= s11_last;
    end
  end

  always_ff @(posedge clock) begin
    writeback_slot <= s11_slot;
    writeback_chip <= s11_process ? s11_chip + 8'd1 : s11_chip;
    writeback_tracked <= next_tracked;
    writeback_vote <= s11_process && !second_chip ? first_vote : s11_first_vote;
    writeback_grid <= next_grid;
    writeback_phase <= next_phase;
    writeback_residual <= s11_process && !second_chip ? s11_residual : s11_first_residual;
    writeback_quiet <= s11_process && !second_chip ? s11_quiet : s11_first_quiet;
    writeback_long <= next_long;
    writeback_uncertain <= next_uncertain;
    writeback_flag_count <= next_count;
    writeback_empty_count <= next_empty_count;
    writeback_bit <= s11_bit;
    writeback_flag_position <= next_position;
    writeback_flag_code <= next_code;
    writeback_short_count <= next_count;
    for (int k = 0; k < FLAGS; k++) begin
      writeback_short_position[k] <= 6'(next_position[k]);
    end
  end

endmodule
