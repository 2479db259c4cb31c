module sqr_slot_allocator
  import sqr_pkg::*;
#(
  parameter int SLOTS_PER_SECTOR = 8,
  localparam int SLOTS = SECTORS * SLOTS_PER_SECTOR,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic [3:0]                        dup_window,

  input  logic [SECTORS-1:0]                det_valid,
  output logic [SECTORS-1:0]                det_ready,
  input  logic [SECTORS-1:0][INDEX_W-1:0]   det_start,
  input  logic [SECTORS-1:0][AMP_W-1:0]     det_amplitude,

  input  logic [SLOTS-1:0]                  slot_used,
  input  logic [SLOTS-1:0]                  slot_open,
  input  logic [SLOTS-1:0]                  slot_shadow,
  input  logic [SLOTS-1:0][INDEX_W-1:0]     slot_start,
  input  logic [SLOTS-1:0][AMP_W-1:0]       slot_amplitude,
  input  logic [SLOTS-1:0][LAG_W-1:0]       slot_lag,

  output logic                              alloc_valid,
  output logic [SLOT_W-1:0]                 alloc_slot,
  output logic [INDEX_W-1:0]                alloc_start,
  output logic [AMP_W-1:0]                  alloc_amplitude,
  output logic                              alloc_shadow,
  output logic [LAG_W-1:0]                  alloc_lag,
  output logic [9:0]                        alloc_start_chip,
  output logic [2:0]                        alloc_start_phase,
  output logic                              swap_valid,
  output logic [SLOT_W-1:0]                 swap_slot,
  output logic [SLOTS-1:0]                  lag_update,
  output logic [SLOTS_PER_SECTOR-1:0][LAG_W-1:0] lag_value,

  output logic                              ev_detection,
  output logic                              ev_duplicate,
  output logic                              ev_shadow,
  output logic                              ev_no_slot,
  output logic                              ev_lag_reject
);

  localparam int SPS = SLOTS_PER_SECTOR;

  // pipeline valid bits
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;
  logic m_valid;
  logic busy;

  assign busy = p1_valid || p2_valid || p3_valid || m_valid;

  // round-robin grant
  logic [1:0]         pointer;
  logic               grant_valid;
  logic [1:0]         grant_sector;
  logic [INDEX_W-1:0] grant_start;

  always_comb begin
    grant_valid = 1'b0;
    grant_sector = pointer;
    for (int i = SECTORS - 1; i >= 0; i--) begin
      if (det_valid[2'(pointer + 2'(i))]) begin
        grant_valid = !busy;
        grant_sector = 2'(pointer + 2'(i));
      end
    end
  end

  assign grant_start = det_start[grant_sector];

  always_comb begin
    det_ready = '0;
    det_ready[grant_sector] = grant_valid;
  end

  logic [1:0]           detection_sector;
  logic [INDEX_W-1:0]   detection_start;
  logic [AMP_W-1:0]     detection_amplitude;
  logic [11:0]          p1_window_start;
  logic [4:0]           p1_window_width;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= '0;
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= grant_valid;
      if (grant_valid) begin
        pointer <= grant_sector + 2'd1;
      end
    end
  end

  // one detection is in flight at a time, so its fields are held for the whole pipeline
  always_ff @(posedge clock) begin
    if (grant_valid) begin
      detection_sector <= grant_sector;
      detection_start <= grant_start;
      detection_amplitude <= det_amplitude[grant_sector];
    end
    p1_window_start <= grant_start[11:0] + 12'(dup_window);
    p1_window_width <= {dup_window, 1'b0};
  end

  // p1: compare with every slot
  logic [SLOTS-1:0]             near;
  logic [SPS-1:0]               stronger;
  logic [SPS-1:0]               weaker;
  logic [SPS-1:0][LAG_W-1:0]    sector_lag;
  logic [SPS-1:0][LAG_W-1:0]    detection_lag;
  logic [6:0]                   nibble_sum;

  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      logic [11:0] start;

      start = 12'(slot_start[x]);
      near[x] = 12'(p1_window_start - start) <= 12'(p1_window_width);
    end

    for (int j = 0; j < SPS; j++) begin
      stronger[j] = slot_open[detection_sector * SPS + j] && slot_amplitude[detection_sector * SPS + j] >= detection_amplitude;
      weaker[j] = slot_open[detection_sector * SPS + j] && slot_amplitude[detection_sector * SPS + j] < detection_amplitude;
      sector_lag[j] = slot_lag[detection_sector * SPS + j];
    end

    // start mod 5 from the nibbles, because 16 mod 5 = 1
    nibble_sum = '0;
    for (int k = 0; k < 8; k++) begin
      nibble_sum = nibble_sum + 7'(detection_start[4*k +: 4]);
    end
  end

  logic [SLOTS-1:0]             p2_near;
  logic [SLOTS-1:0]             p2_used;
  logic [SLOTS-1:0]             p2_carrier;
  logic [SPS-1:0]               p2_stronger;
  logic [SPS-1:0]               p2_weaker;
  logic [6:0]                   p2_nibble_sum;

  always_ff @(posedge clock) begin
    if (p1_valid) begin
      detection_lag <= sector_lag;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clock) begin
    p2_near <= near;
    p2_used <= slot_used;
    p2_carrier <= slot_used & ~slot_shadow;
    p2_stronger <= stronger;
    p2_weaker <= weaker;
    p2_nibble_sum <= nibble_sum;
  end

  // p2: matches, lag extremes, matched carrier
  logic               own_match;
  logic               adjacent_match;
  logic               carrier_found;
  logic [SLOT_W-1:0]  carrier_slot;
  logic [LAG_W-1:0]   stronger_max;
  logic [LAG_W-1:0]   weaker_min;
  logic [LAG_W-1:0]   weaker_max;
  logic [SPS-1:0]     remaining;
  logic [SPS-1:0]     selected;
  logic [LAG_W-1:0]   lag;

  always_comb begin
    own_match = 1'b0;
    adjacent_match = 1'b0;
    carrier_found = 1'b0;
    carrier_slot = '0;
    for (int x = SLOTS - 1; x >= 0; x--) begin
      if (p2_near[x] && p2_used[x]) begin
        if (2'(x / SPS) == detection_sector) begin
          own_match = 1'b1;
        end
        if (2'(x / SPS) == 2'(detection_sector + 2'd1) || 2'(x / SPS) == 2'(detection_sector - 2'd1)) begin
          adjacent_match = 1'b1;
          if (p2_carrier[x]) begin
            carrier_found = 1'b1;
            carrier_slot = SLOT_W'(x);
          end
        end
      end
    end

    // extremes by elimination from the top bit down
    remaining = p2_stronger;
    for (int b = LAG_W - 1; b >= 0; b--) begin
      for (int j = 0; j < SPS; j++) begin
        lag = detection_lag[j];
        selected[j] = remaining[j] && lag[b];
      end
      stronger_max[b] = |selected;
      if (|selected) begin
        remaining = selected;
      end
    end

    remaining = p2_weaker;
    for (int b = LAG_W - 1; b >= 0; b--) begin
      for (int j = 0; j < SPS; j++) begin
        lag = detection_lag[j];
        selected[j] = remaining[j] && lag[b];
      end
      weaker_max[b] = |selected;
      if (|selected) begin
        remaining = selected;
      end
    end

    remaining = p2_weaker;
    for (int b = LAG_W - 1; b >= 0; b--) begin
      for (int j = 0; j < SPS; j++) begin
        lag = detection_lag[j];
        selected[j] = remaining[j] && !lag[b];
      end
      weaker_min[b] = !(|selected);
      if (|selected) begin
        remaining = selected;
      end
    end
  end

  logic                         p3_own_match;
  logic                         p3_adjacent_match;
  logic                         p3_carrier_found;
  logic [SLOT_W-1:0]            p3_carrier_slot;
  logic [SPS-1:0]               p3_weaker;
  logic                         p3_stronger_found;
  logic [LAG_W-1:0]             p3_stronger_max;
  logic [LAG_W-1:0]             p3_weaker_min;
  logic [LAG_W-1:0]             p3_weaker_max;
  logic [2:0]                   p3_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clock) begin
    p3_own_match <= own_match;
    p3_adjacent_match <= adjacent_match;
    p3_carrier_found <= carrier_found;
    p3_carrier_slot <= carrier_slot;
    p3_weaker <= p2_weaker;
    p3_stronger_found <= |p2_stronger;
    p3_stronger_max <= stronger_max;
    p3_weaker_min <= weaker_min;
    p3_weaker_max <= weaker_max;
    p3_phase <= 3'(p2_nibble_sum % 7'd5);
  end

  // p3: free slot, push, rejection and outcome
  logic [8:0]         new_lag;
  logic               free_found;
  logic [SLOT_W-1:0]  free_slot;
  logic signed [10:0] push;
  logic signed [11:0] pushed_max;
  logic [LAG_W-1:0]   delta;
  logic               reject;
  logic               swap;
  logic [9:0]         start_chip;

  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int j = SPS - 1; j >= 0; j--) begin
      if (!slot_used[detection_sector * SPS + j]) begin
        free_found = 1'b1;
        free_slot = SLOT_W'(detection_sector * SPS + j);
      end
    end

    new_lag = p3_stronger_found ? 9'(p3_stronger_max) + 9'(LAG_STEP) : 9'd0;
    if (p3_stronger_found) begin
      push = 11'(p3_stronger_max) + 11'(2 * LAG_STEP) - 11'(p3_weaker_min);
      pushed_max = 12'(p3_weaker_max) + 12'(p3_stronger_max) + 12'(2 * LAG_STEP) - 12'(p3_weaker_min);
    end else begin
      push = 11'(LAG_STEP) - 11'(p3_weaker_min);
      pushed_max = 12'(p3_weaker_max) + 12'(LAG_STEP) - 12'(p3_weaker_min);
    end
    delta = (|p3_weaker) && push > 0 ? LAG_W'(push) : '0;
    reject = new_lag > 9'(MAX_EXTRA_LAG) || ((|p3_weaker) && push > 0 && pushed_max > 12'(MAX_EXTRA_LAG));
    // a matched carrier is young and used, so its amplitude still stands in the table
    swap = p3_carrier_found && detection_amplitude > slot_amplitude[p3_carrier_slot];

    // exact division by 5 modulo 1024: 205 is the inverse of 5
    start_chip = 10'(10'(detection_start[9:0] - 10'(p3_phase)) * 10'd205);
  end

  logic                         m_open;
  logic                         m_duplicate;
  logic                         m_no_slot;
  logic                         m_lag_reject;
  logic                         m_shadow;
  logic                         m_swap;
  logic [SLOT_W-1:0]            m_slot;
  logic [SLOT_W-1:0]            m_carrier_slot;
  logic [LAG_W-1:0]             m_new_lag;
  logic [LAG_W-1:0]             m_delta;
  logic [SPS-1:0]               m_weaker;
  logic [9:0]                   m_start_chip;
  logic [2:0]                   m_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      m_valid <= 1'b0;
      m_open <= 1'b0;
      m_duplicate <= 1'b0;
      m_no_slot <= 1'b0;
      m_lag_reject <= 1'b0;
    end else begin
      m_valid <= p3_valid;
      m_duplicate <= p3_valid && p3_own_match;
      m_no_slot <= p3_valid && !p3_own_match && !free_found;
      m_lag_reject <= p3_valid && !p3_own_match && free_found && reject;
      m_open <= p3_valid && !p3_own_match && free_found && !reject;
    end
  end

  always_ff @(posedge clock) begin
    m_shadow <= p3_adjacent_match && !swap;
    m_swap <= p3_adjacent_match && swap;
    m_slot <= free_slot;
    m_carrier_slot <= p3_carrier_slot;
    m_new_lag <= new_lag[LAG_W-1:0];
    m_delta <= delta;
    m_weaker <= p3_weaker;
    m_start_chip <= start_chip;
    m_phase <= p3_phase;
  end

  // m: pushed lags, then the outputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
      swap_valid <= 1'b0;
      lag_update <= '0;
      ev_detection <= 1'b0;
      ev_duplicate <= 1'b0;
      ev_shadow <= 1'b0;
      ev_no_slot <= 1'b0;
      ev_lag_reject <= 1'b0;
    end else begin
      alloc_valid <= m_open;
      swap_valid <= m_open && m_swap;
      for (int x = 0; x < SLOTS; x++) begin
        lag_update[x] <= m_open && 2'(x / SPS) == detection_sector && m_weaker[x % SPS] && m_delta != '0;
      end
      ev_detection <= m_valid;
      ev_duplicate <= m_duplicate;
      ev_shadow <= m_open && (m_shadow || m_swap);
      ev_no_slot <= m_no_slot;
      ev_lag_reject <= m_lag_reject;
    end
  end

  always_ff @(posedge clock) begin
    alloc_slot <= m_slot;
    alloc_shadow <= m_shadow;
    alloc_lag <= m_new_lag;
    alloc_start_chip <= m_start_chip;
    alloc_start_phase <= m_phase;
    swap_slot <= m_carrier_slot;
    for (int j = 0; j < SPS; j++) begin
      lag_value[j] <= detection_lag[j] + m_delta;
    end
  end

  assign alloc_start = detection_start;
  assign alloc_amplitude = detection_amplitude;

endmodule
