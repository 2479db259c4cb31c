module sqr_slot_allocator
  import sqr_pkg::*;
#(
  parameter int SLOTS_PER_SECTOR = 8,
  localparam int SLOTS = SECTORS * SLOTS_PER_SECTOR,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int LEVEL_W = 5
) (
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [3:0]                             dup_window,

  input  logic [SECTORS-1:0]                     det_valid,
  output logic [SECTORS-1:0]                     det_ready,
  input  logic [SECTORS-1:0][INDEX_W-1:0]        det_start,
  input  logic [SECTORS-1:0][AMP_W-1:0]          det_amplitude,
  input  logic [SECTORS-1:0]                     det_suspect,

  input  logic [SLOTS-1:0]                       slot_open,
  input  logic [SLOTS-1:0]                       slot_drain,
  input  logic [SLOTS-1:0][15:0]                 slot_amplitude,
  input  logic [SLOTS-1:0][LEVEL_W-1:0]          slot_lag,
  input  logic [SLOTS-1:0]                       slot_free,
  output logic [SLOTS-1:0][11:0]                 slot_start,
  output logic [SLOTS-1:0]                       slot_shadow_role,

  output logic                                   alloc_valid,
  output logic [SLOT_W-1:0]                      alloc_slot,
  output logic [15:0]                            alloc_amplitude,
  output logic [LEVEL_W-1:0]                     alloc_lag,
  output logic [10:0]                            alloc_grid,
  output logic [2:0]                             alloc_phase,
  output logic [SLOTS-1:0]                       lag_update,
  output logic [SLOTS_PER_SECTOR-1:0][LEVEL_W-1:0] lag_value,

  output logic                                   ev_detection,
  output logic                                   ev_duplicate,
  output logic [1:0]                             ev_shadow,
  output logic                                   ev_no_slot,
  output logic                                   ev_lag_reject
);

  localparam int SPS = SLOTS_PER_SECTOR;
  localparam int LANES = 2;
  localparam int MAX_LEVEL = MAX_EXTRA_LAG / LAG_STEP;

  // slot view by sector and slot within the sector
  logic                open_view [SECTORS][SPS];
  logic                drain_view [SECTORS][SPS];
  logic [15:0]         amplitude_view [SECTORS][SPS];
  logic [LEVEL_W-1:0]  lag_view [SECTORS][SPS];
  logic [15:0]         amplitude_by_slot [SLOTS];

  for (genvar x = 0; x < SLOTS; x++) begin : g_view
    assign open_view[x / SPS][x % SPS] = slot_open[x];
    assign drain_view[x / SPS][x % SPS] = slot_drain[x];
    assign amplitude_view[x / SPS][x % SPS] = slot_amplitude[x];
    assign lag_view[x / SPS][x % SPS] = slot_lag[x];
    assign amplitude_by_slot[x] = slot_amplitude[x];
  end

  // slot marks, one cluster with the grant
  logic [SLOTS-1:0]       used;
  logic [SLOTS-1:0][11:0] start;
  logic [SLOTS-1:0]       shadow;
  logic [SLOTS-1:0]       suspect;

  // carrier of each slot's group of copies, the slot itself for a carrier
  // The register arrays of this module are packed, so that no reader of the RTL infers a memory from them: Yosys
  // packs an inferred memory into wide words whose order depends on the surrounding logic, and the flops of two
  // readings of one text then share names but not bits.
  logic [SLOTS-1:0][SLOT_W-1:0] carrier;

  assign slot_start = start;
  assign slot_shadow_role = shadow;

  // input entries, one a sector
  logic [SECTORS-1:0]                entry_valid;
  logic [SECTORS-1:0][INDEX_W-1:0]   entry_start;
  logic [SECTORS-1:0][AMP_W-1:0]     entry_amplitude;
  logic [SECTORS-1:0]                entry_suspect;
  logic [SECTORS-1:0]                take;

  assign det_ready = ~entry_valid;
  assign take = det_valid & ~entry_valid;

  // round-robin grant, one-hot so that the start select is two gates deep
  logic [SECTORS-1:0] pointer;
  logic               grant_valid;
  logic [1:0]         grant_sector;
  logic [SECTORS-1:0] grant_onehot;
  logic               restart;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      logic ahead_idle;

      grant_onehot[s] = 1'b0;
      ahead_idle = 1'b1;
      for (int k = 0; k < SECTORS; k++) begin
        grant_onehot[s] = grant_onehot[s] || (pointer[2'(unsigned'(s - k))] && ahead_idle);
        ahead_idle = ahead_idle && !entry_valid[2'(unsigned'(s - k - 1))];
      end
      grant_onehot[s] = grant_onehot[s] && entry_valid[s] && !restart;
    end
    grant_valid = |entry_valid && !restart;

    grant_sector = '0;
    for (int s = 0; s < SECTORS; s++) begin
      if (grant_onehot[s]) begin
        grant_sector = 2'(s);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_start <= '0;
      entry_amplitude <= '0;
      entry_suspect <= '0;
    end else begin
      entry_valid <= (entry_valid & ~grant_onehot) | take;
      for (int s = 0; s < SECTORS; s++) begin
        if (take[s]) begin
          entry_start[s] <= det_start[s];
          entry_amplitude[s] <= det_amplitude[s];
          entry_suspect[s] <= det_suspect[s];
        end
      end
    end
  end

  // duplicate window as masks over the low four bits of a start difference
  logic [15:0] lower_mask;
  logic [15:0] upper_mask;

  // dup_window comes from clk_ctl, so it is registered here to keep that crossing out of grant-and-mark
  always_ff @(posedge clock) begin
    for (int v = 0; v < 16; v++) begin
      lower_mask[v] <= 5'(v) <= 5'(dup_window);
    end
  end

  // v + w >= 16 is w >= 16 - v, the lower mask's bit 16 - v, so both masks come from one register each bit
  // (as two registers, synthesis merged each pair under one of the two names, and the rtl check then pairs
  // them by name)
  always_comb begin
    upper_mask[0] = 1'b0;
    for (int v = 1; v < 16; v++) begin
      upper_mask[v] = lower_mask[16 - v];
    end
  end

  // g: compare with the used slots of each sector, reserve the lowest free one
  logic [11:0]        offered_start [SECTORS];
  logic [7:0]         offered_above [SECTORS];
  logic [7:0]         offered_below [SECTORS];
  logic [INDEX_W-1:0] grant_detection;
  logic [15:0]        grant_amplitude;
  logic [11:0]        grant_start;
  logic               grant_suspect;
  logic [SLOTS-1:0]   own_near;
  logic [SLOTS-1:0]   own_before;
  logic [SLOTS-1:0]   lowest_free;
  logic [SLOTS-1:0]   candidate;
  logic [SLOTS-1:0]   mark;
  logic               own_match;
  logic               free_found;

  for (genvar s = 0; s < SECTORS; s++) begin : g_offered
    assign offered_start[s] = entry_start[s][11:0];
    assign offered_above[s] = entry_start[s][11:4] + 8'd1;
    assign offered_below[s] = entry_start[s][11:4] - 8'd1;
  end

  assign grant_detection = entry_start[grant_sector];
  assign grant_amplitude = 16'(entry_amplitude[grant_sector] >> 3);
  assign grant_start = grant_detection[11:0];
  assign grant_suspect = entry_suspect[grant_sector];

  always_comb begin
    // each slot is compared with its own sector's detection, so the compares do not wait for the grant;
    // the upper eight bits of the difference come from equality tests instead of a carry chain
    own_match = 1'b0;
    for (int x = 0; x < SLOTS; x++) begin
      logic [11:0] offered;
      logic [11:0] slot;
      logic        borrow;
      logic [3:0]  low;
      logic        same;
      logic        above;
      logic        below;
      logic        high_zero;
      logic        high_ones;

      offered = offered_start[x / SPS];
      slot = start[x];
      borrow = offered[3:0] < slot[3:0];
      low = offered[3:0] - slot[3:0];
      same = offered[11:4] == slot[11:4];
      above = offered_above[x / SPS] == slot[11:4];
      below = offered_below[x / SPS] == slot[11:4];
      high_zero = borrow ? below : same;
      high_ones = borrow ? same : above;
      own_near[x] = used[x] && ((high_zero && lower_mask[low]) || (high_ones && upper_mask[low]));
      own_before[x] = used[x] && high_zero && low <= 4'(TAKEOVER_WINDOW);
      own_match = own_match || (own_near[x] && grant_onehot[x / SPS]);
    end

    // the lowest free slot of each sector does not depend on the grant
    for (int s = 0; s < SECTORS; s++) begin
      logic taken;

      taken = 1'b0;
      for (int j = 0; j < SPS; j++) begin
        lowest_free[s * SPS + j] = !taken && !used[s * SPS + j];
        taken = taken || !used[s * SPS + j];
      end
    end

    free_found = 1'b0;
    for (int x = 0; x < SLOTS; x++) begin
      candidate[x] = lowest_free[x] && grant_onehot[x / SPS];
      free_found = free_found || candidate[x];
      mark[x] = candidate[x] && !own_match;
    end
  end

  // g: copies in adjacent sectors, each slot against the entries of the two sectors beside it
  // Copies must start within one sample of each other, because every sector is sampled on the same edge;
  // the duplicate window would also take another squitter there for a copy. The compares are made here
  // against every entry and registered, and p1 selects the granted sector's, which keeps the start compares out of
  // p1's carrier lookup and the grant out of the compares. A slot beside the granted sector is never marked by this
  // grant, so its start is the same in p1.
  logic [SLOTS-1:0] beside_near [LANES];

  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [1:0]  sector;
        logic [11:0] offset;

        // lane 0 is the sector below the detection's, lane 1 the sector above
        sector = k == 0 ? 2'(unsigned'(x / SPS + 1)) : 2'(unsigned'(x / SPS - 1));
        offset = offered_start[sector] - start[x] + 12'd1;
        beside_near[k][x] = offset <= 12'd2 && (lower_mask[1] || offset == 12'd1);
      end
    end
  end

  logic               p1_valid;
  logic               p1_duplicate;
  logic               p1_no_slot;
  logic [1:0]         p1_sector;
  logic [SECTORS-1:0] p1_grant;
  logic [LANES-1:0][SLOTS-1:0] p1_beside;
  logic [SLOTS-1:0]   p1_before;
  logic               p1_reserved;
  logic [INDEX_W-1:0] p1_start;
  logic [15:0]        p1_amplitude;
  logic               p1_suspect;
  logic [SLOT_W-1:0]  p1_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= 4'b0001;
      p1_valid <= 1'b0;
      p1_duplicate <= 1'b0;
      p1_no_slot <= 1'b0;
      p1_reserved <= 1'b0;
    end else begin
      if (grant_valid) begin
        pointer <= {grant_onehot[SECTORS-2:0], grant_onehot[SECTORS-1]};
      end
      p1_valid <= grant_valid;
      p1_duplicate <= grant_valid && own_match;
      p1_no_slot <= grant_valid && !own_match && !free_found;
      p1_reserved <= grant_valid && !own_match && free_found;
    end
  end

  always_ff @(posedge clock) begin
    p1_sector <= grant_sector;
    p1_grant <= grant_onehot;
    p1_start <= grant_detection;
    p1_amplitude <= grant_amplitude;
    p1_suspect <= grant_suspect;
    for (int k = 0; k < LANES; k++) begin
      p1_beside[k] <= beside_near[k];
    end
    p1_before <= own_before;
    p1_slot <= '0;
    // a duplicate drops the detection, so the slot number need not wait for the compares
    for (int x = 0; x < SLOTS; x++) begin
      if (candidate[x]) begin
        p1_slot <= SLOT_W'(x);
      end
    end
  end

  // p1: a young open carrier just before the detection and under half its amplitude is taken over when either
  // detection is suspect, that is, lay on an open slot's grid with pulse edges of that grid in its chip 4 or 5, as the
  // data of a message does. A message's own start on another slot's grid shows no such edges, so it keeps its slot.
  logic [SPS-1:0]     takeover_hit;
  logic [SPS-1:0]     takeover_pick;
  logic               takeover;
  logic [SLOT_W-1:0]  takeover_slot;

  always_comb begin
    for (int j = 0; j < SPS; j++) begin
      logic        near;
      logic        open;
      logic        flagged;
      logic [15:0] amplitude;

      near = 1'b0;
      open = 1'b0;
      flagged = 1'b0;
      amplitude = '0;
      for (int s = 0; s < SECTORS; s++) begin
        near = near || (p1_grant[s] && p1_before[s * SPS + j] && !shadow[s * SPS + j]);
        open = open || (p1_grant[s] && open_view[s][j]);
        flagged = flagged || (p1_grant[s] && suspect[s * SPS + j]);
        amplitude = amplitude | (p1_grant[s] ? amplitude_view[s][j] : 16'd0);
      end
      takeover_hit[j] = near && open && (flagged || p1_suspect) && {amplitude, 1'b0} < {1'b0, p1_amplitude};
    end

    // lowest slot first
    takeover = 1'b0;
    for (int j = 0; j < SPS; j++) begin
      takeover_pick[j] = takeover_hit[j] && !takeover;
      takeover = takeover || takeover_hit[j];
    end

    takeover_slot = '0;
    for (int s = 0; s < SECTORS; s++) begin
      for (int j = 0; j < SPS; j++) begin
        if (p1_grant[s] && takeover_pick[j]) begin
          takeover_slot = SLOT_W'(s * SPS + j);
        end
      end
    end
  end

  // p1: strength against the open and draining slots of the sector, start mod 5
  logic [SPS-1:0]     stronger;
  logic [SPS-1:0]     weaker;
  logic [LEVEL_W-1:0] sector_lag [SPS];
  logic [4:0]         nibble_pair [4];
  logic [6:0]         nibble_sum;
  logic [4:0]         nibble_fold;

  // the one-hot grant selects the sector's view, to keep the select shallow
  always_comb begin
    for (int j = 0; j < SPS; j++) begin
      logic        open;
      logic        active;
      logic [15:0] amplitude;

      open = 1'b0;
      active = 1'b0;
      amplitude = '0;
      sector_lag[j] = '0;
      for (int s = 0; s < SECTORS; s++) begin
        open = open || (p1_grant[s] && open_view[s][j]);
        active = active || (p1_grant[s] && (open_view[s][j] || drain_view[s][j]));
        amplitude = amplitude | (p1_grant[s] ? amplitude_view[s][j] : 16'd0);
        sector_lag[j] = sector_lag[j] | (p1_grant[s] ? lag_view[s][j] : LEVEL_W'(0));
      end
      stronger[j] = active && amplitude >= p1_amplitude;
      weaker[j] = open && amplitude < p1_amplitude && !takeover_pick[j];
    end

    // 16 mod 5 = 1, so the nibbles of the start sum to the start modulo 5
    for (int k = 0; k < 4; k++) begin
      nibble_pair[k] = 5'(p1_start[8*k +: 4]) + 5'(p1_start[8*k+4 +: 4]);
    end
    nibble_sum = (7'(nibble_pair[0]) + 7'(nibble_pair[1])) + (7'(nibble_pair[2]) + 7'(nibble_pair[3]));
    nibble_fold = 5'(nibble_sum[3:0]) + 5'(nibble_sum[6:4]);
  end

  // p1: lag extremes by elimination from the top bit down
  logic [LEVEL_W-1:0] stronger_max;
  logic [LEVEL_W-1:0] weaker_min;
  logic [LEVEL_W-1:0] weaker_max;
  logic [SPS-1:0]     remaining;
  logic [SPS-1:0]     selected;
  logic [LEVEL_W-1:0] lag;

  always_comb begin
    remaining = stronger;
    for (int b = LEVEL_W - 1; b >= 0; b--) begin
      for (int j = 0; j < SPS; j++) begin
        lag = sector_lag[j];
        selected[j] = remaining[j] && lag[b];
      end
      stronger_max[b] = |selected;
      if (|selected) begin
        remaining = selected;
      end
    end

    remaining = weaker;
    for (int b = LEVEL_W - 1; b >= 0; b--) begin
      for (int j = 0; j < SPS; j++) begin
        lag = sector_lag[j];
        selected[j] = remaining[j] && lag[b];
      end
      weaker_max[b] = |selected;
      if (|selected) begin
        remaining = selected;
      end
    end

    remaining = weaker;
    for (int b = LEVEL_W - 1; b >= 0; b--) begin
      for (int j = 0; j < SPS; j++) begin
        lag = sector_lag[j];
        selected[j] = remaining[j] && !lag[b];
      end
      weaker_min[b] = !(|selected);
      if (|selected) begin
        remaining = selected;
      end
    end
  end

  logic                        p2_valid;
  logic                        p2_open;
  logic                        p2_no_slot;
  logic                        p2_takeover;
  logic                        p2_spare_valid;
  logic [SLOT_W-1:0]           p2_spare;
  logic [1:0]                  p2_sector;
  logic [11:0]                 p2_start;
  logic                        p2_suspect;
  logic [15:0]                 p2_amplitude;
  logic [SLOT_W-1:0]           p2_slot;
  logic [LANES-1:0]            p2_lane_found;
  logic [LANES-1:0]            p2_lane_pending;
  logic [LANES-1:0][SLOT_W-1:0] p2_lane_carrier;
  logic [LANES-1:0][15:0]       p2_lane_amplitude;
  logic                        p2_any_stronger;
  logic [SPS-1:0]              p2_weaker;
  logic [LEVEL_W-1:0]          p2_stronger_max;
  logic [LEVEL_W-1:0]          p2_weaker_min;
  logic [LEVEL_W-1:0]          p2_weaker_max;
  logic [SPS-1:0][LEVEL_W-1:0] p2_lag;
  logic [2:0]                  p2_phase;

  // p1: copies in adjacent sectors by lane, with the carrier of each and its amplitude
  logic [SLOTS-1:0]  lane_member [LANES];
  logic [LANES-1:0]  lane_found;
  logic [LANES-1:0]  lane_pending;
  logic [SLOT_W-1:0] lane_carrier [LANES];
  logic [15:0]       lane_amplitude [LANES];

  always_comb begin
    // The used bits are read now, so that a slot which the grant two before rejected has already left.
    // A correlator releases detections at least five starts apart, so at most one slot of a lane matches.
    for (int x = 0; x < SLOTS; x++) begin
      lane_member[0][x] = p1_beside[0][x] && used[x] && p1_grant[2'(unsigned'(x / SPS + 1))];
      lane_member[1][x] = p1_beside[1][x] && used[x] && p1_grant[2'(unsigned'(x / SPS - 1))];
    end

    // The slot of a p2 in this cycle has no role yet, so it is named itself, and the merge that this p2
    // registers replaces it in the next cycle. The slot of alloc_valid in this cycle is written to the
    // slot table only at the end of it.
    for (int k = 0; k < LANES; k++) begin
      logic [SLOT_W-1:0] held;

      held = '0;
      for (int x = 0; x < SLOTS; x++) begin
        held = held | (lane_member[k][x] ? carrier[x] : SLOT_W'(0));
      end
      lane_found[k] = |lane_member[k];
      lane_pending[k] = p2_open && lane_member[k][p2_slot];
      lane_carrier[k] = lane_pending[k] ? p2_slot : held;

      // an AND-OR over the decoded carrier takes fewer cells here than a multiplexer
      lane_amplitude[k] = '0;
      for (int x = 0; x < SLOTS; x++) begin
        if (held == SLOT_W'(x) && !(alloc_valid && alloc_slot == SLOT_W'(x))) begin
          lane_amplitude[k] = lane_amplitude[k] | amplitude_by_slot[x];
        end
      end
      if (alloc_valid && alloc_slot == held) begin
        lane_amplitude[k] = lane_amplitude[k] | alloc_amplitude;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p2_valid <= 1'b0;
      p2_open <= 1'b0;
      p2_no_slot <= 1'b0;
      p2_takeover <= 1'b0;
      p2_spare_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_open <= p1_valid && ((!p1_duplicate && !p1_no_slot) || takeover);
      p2_no_slot <= p1_no_slot && !takeover;
      p2_takeover <= p1_valid && takeover;
      p2_spare_valid <= p1_reserved && takeover;
    end
  end

  always_ff @(posedge clock) begin
    p2_sector <= p1_sector;
    p2_start <= p1_start[11:0];
    p2_suspect <= p1_suspect;
    p2_amplitude <= p1_amplitude;
    p2_slot <= takeover ? takeover_slot : p1_slot;
    p2_spare <= p1_slot;
    p2_lane_found <= lane_found;
    p2_lane_pending <= lane_pending;
    for (int k = 0; k < LANES; k++) begin
      p2_lane_carrier[k] <= lane_carrier[k];
      p2_lane_amplitude[k] <= lane_amplitude[k];
    end
    p2_any_stronger <= |stronger;
    p2_weaker <= weaker;
    p2_stronger_max <= stronger_max;
    p2_weaker_min <= weaker_min;
    p2_weaker_max <= weaker_max;
    p2_phase <= 3'(nibble_fold % 5'd5);
    for (int j = 0; j < SPS; j++) begin
      p2_lag[j] <= sector_lag[j];
    end
  end

  // p2: new lag, push and rejection
  logic [LEVEL_W:0]   new_lag;
  logic [LEVEL_W+1:0] push;
  logic [LEVEL_W+1:0] pushed_max;
  logic [LEVEL_W-1:0] delta;
  logic               any_weaker;
  logic               reject;

  always_comb begin
    any_weaker = |p2_weaker;
    new_lag = p2_any_stronger ? (LEVEL_W + 1)'(p2_stronger_max) + 1'b1 : '0;
    push = (LEVEL_W + 2)'(new_lag) + 1'b1 - (LEVEL_W + 2)'(p2_weaker_min);
    if (!any_weaker || push[LEVEL_W+1]) begin
      delta = '0;
    end else begin
      delta = LEVEL_W'(push);
    end
    pushed_max = (LEVEL_W + 2)'(p2_weaker_max) + (LEVEL_W + 2)'(delta);
    reject = new_lag > (LEVEL_W + 1)'(MAX_LEVEL) || (any_weaker && pushed_max > (LEVEL_W + 2)'(MAX_LEVEL));
  end

  // p2: role within the group of copies, against the marks as they stand now
  logic [LANES-1:0]  lane_hit;
  logic [LANES-1:0]  lane_moved;
  logic [SLOT_W-1:0] lane_owner [LANES];
  logic [15:0]       lane_level [LANES];
  logic [LANES-1:0]  lane_weaker;
  logic [LANES-1:0]  lane_above [LANES];
  logic [LANES-1:0]  lane_above_joined;
  logic [LANES-1:0]  joined_above;
  logic [LANES-1:0]  lane_beats [LANES];
  logic [LANES-1:0]  lane_wins;
  logic [LANES-1:0]  lane_first;
  logic [SLOTS-1:0]  owned [LANES];
  logic [SLOTS-1:0]  touched;
  logic [SLOTS-1:0]  member;
  logic [SLOTS-1:0]  kept;
  logic [SLOTS-1:0]  merged;
  logic [SLOT_W-1:0] joined;
  logic [15:0]       joined_amplitude;
  logic              joined_weaker;
  logic              strongest;
  logic [SLOT_W-1:0] winner;
  logic [15:0]       winner_amplitude;
  logic [1:0]        groups;
  logic              open;

  // A p2 in the last cycle wrote its roles at its end, after p1 read the pointers, so a lane whose carrier
  // it joined (merged) now has its new carrier (joined). Every comparison is made both ways from the
  // registers, and the merge only selects between them. Groups are counted after that substitution.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hit[k] = p2_lane_pending[k] ? alloc_valid : p2_lane_found[k];
      lane_moved[k] = merged[p2_lane_carrier[k]];
      lane_owner[k] = lane_moved[k] ? joined : p2_lane_carrier[k];
      lane_level[k] = lane_moved[k] ? joined_amplitude : p2_lane_amplitude[k];
    end

    // a slot ranks above another when stronger, or as strong and in the lower slot
    joined_weaker = joined_amplitude < p2_amplitude || (joined_amplitude == p2_amplitude && p2_slot < joined);
    for (int k = 0; k < LANES; k++) begin
      lane_weaker[k] = p2_lane_amplitude[k] < p2_amplitude
                       || (p2_lane_amplitude[k] == p2_amplitude && p2_slot < p2_lane_carrier[k]);
      lane_above_joined[k] = p2_lane_amplitude[k] > joined_amplitude
                             || (p2_lane_amplitude[k] == joined_amplitude && p2_lane_carrier[k] <= joined);
      joined_above[k] = joined_amplitude > p2_lane_amplitude[k]
                        || (joined_amplitude == p2_lane_amplitude[k] && joined <= p2_lane_carrier[k]);
      lane_above[k] = '1;
      for (int j = 0; j < LANES; j++) begin
        if (j != k) begin
          lane_above[k][j] = p2_lane_amplitude[k] > p2_lane_amplitude[j]
                             || (p2_lane_amplitude[k] == p2_lane_amplitude[j]
                                 && p2_lane_carrier[k] <= p2_lane_carrier[j]);
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        case ({lane_moved[k], lane_moved[j]})
          2'b00: lane_beats[k][j] = lane_above[k][j];
          2'b01: lane_beats[k][j] = lane_above_joined[k];
          2'b10: lane_beats[k][j] = joined_above[j];
          default: lane_beats[k][j] = 1'b1;
        endcase
      end
    end

    // the detection carries only when it ranks above every carrier it meets
    strongest = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      strongest = strongest && (!lane_hit[k] || (lane_moved[k] ? joined_weaker : lane_weaker[k]));
    end
    for (int k = 0; k < LANES; k++) begin
      lane_wins[k] = lane_hit[k] && !strongest;
      for (int j = 0; j < LANES; j++) begin
        if (j != k) begin
          lane_wins[k] = lane_wins[k] && (!lane_hit[j] || lane_beats[k][j]);
        end
      end
    end
    winner = strongest ? p2_slot : '0;
    winner_amplitude = strongest ? p2_amplitude : '0;
    for (int k = 0; k < LANES; k++) begin
      winner = winner | (lane_wins[k] ? lane_owner[k] : SLOT_W'(0));
      winner_amplitude = winner_amplitude | (lane_wins[k] ? lane_level[k] : 16'd0);
    end

    // every group met becomes one shadow more
    groups = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_first[k] = lane_hit[k];
      for (int j = 0; j < k; j++) begin
        lane_first[k] = lane_first[k] && !(lane_hit[j] && lane_owner[j] == lane_owner[k]);
      end
      groups = groups + 2'(lane_first[k]);
    end

    // the members of every group met take the winner, and only the winner stays a carrier
    for (int x = 0; x < SLOTS; x++) begin
      touched[x] = 1'b0;
      member[x] = 1'b0;
      kept[x] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        owned[k][x] = lane_hit[k] && lane_owner[k] == SLOT_W'(x);
        touched[x] = touched[x] || owned[k][x];
        member[x] = member[x] || (lane_hit[k] && carrier[x] == lane_owner[k]);
        kept[x] = kept[x] || (owned[k][x] && lane_wins[k]);
      end
      // the group that a taken-over slot carried follows it to its new role
      member[x] = member[x] || (p2_takeover && carrier[x] == p2_slot);
      member[x] = member[x] && used[x];
    end

    open = p2_open && !reject;
  end

  // p2: chip grid, exact division by 5 modulo 2048 (1229 is the inverse of 5)
  logic [10:0] grid;

  assign grid = 11'(11'(p2_start[10:0] - 11'(p2_phase)) * 11'd1229);

  // marks: reserve, free, reject and role
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      used <= '0;
      shadow <= '0;
    end else begin
      for (int x = 0; x < SLOTS; x++) begin
        if (mark[x]) begin
          used[x] <= 1'b1;
        end else if (slot_free[x] || (p2_open && reject && !p2_takeover && p2_slot == SLOT_W'(x))
                     || (p2_spare_valid && p2_spare == SLOT_W'(x))) begin
          used[x] <= 1'b0;
        end

        if (open && p2_slot == SLOT_W'(x)) begin
          shadow[x] <= !strongest;
        end else if (open && member[x]) begin
          shadow[x] <= !kept[x];
        end
      end
    end
  end

  // not reset, because a slot's own p2 writes its pointer before a lane reads it
  always_ff @(posedge clock) begin
    for (int x = 0; x < SLOTS; x++) begin
      if (open && (p2_slot == SLOT_W'(x) || member[x])) begin
        carrier[x] <= winner;
      end
    end
    joined <= winner;
    joined_amplitude <= winner_amplitude;
  end

  // carriers that this opening joined, and its own slot, for the p2 of the next cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merged <= '0;
    end else begin
      for (int x = 0; x < SLOTS; x++) begin
        merged[x] <= open && (touched[x] || p2_slot == SLOT_W'(x));
      end
    end
  end


  // takeover writes the new start one cycle after p2, in a cycle without a grant, so that the start registers
  // keep one shared input
  logic [SLOT_W-1:0] restart_slot;
  logic [11:0]       restart_start;
  logic              restart_suspect;
  logic [11:0]       next_start;
  logic              next_suspect;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart <= 1'b0;
    end else begin
      restart <= open && p2_takeover;
    end
  end

  always_ff @(posedge clock) begin
    restart_slot <= p2_slot;
    restart_start <= p2_start;
    restart_suspect <= p2_suspect;
  end

  assign next_start = restart ? restart_start : grant_start;
  assign next_suspect = restart ? restart_suspect : grant_suspect;

  for (genvar x = 0; x < SLOTS; x++) begin : g_start
    logic        start_clock;
    logic [11:0] value;
    logic        flagged;

    sqr_clock_gate u_start_gate (
      .clock(clock),
      .enable(mark[x] || (restart && restart_slot == SLOT_W'(x))),
      .test_enable(scan_en),
      .gated_clock(start_clock)
    );

    always_ff @(posedge start_clock) begin
      value <= next_start;
      flagged <= next_suspect;
    end

    assign start[x] = value;
    assign suspect[x] = flagged;
  end

  // outputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
      lag_update <= '0;
      ev_detection <= 1'b0;
      ev_duplicate <= 1'b0;
      ev_shadow <= '0;
      ev_no_slot <= 1'b0;
      ev_lag_reject <= 1'b0;
    end else begin
      alloc_valid <= open;
      for (int x = 0; x < SLOTS; x++) begin
        lag_update[x] <= open && 2'(x / SPS) == p2_sector && p2_weaker[x % SPS] && delta != '0;
      end
      ev_detection <= p2_valid;
      ev_duplicate <= p2_valid && (!p2_open && !p2_no_slot || open && p2_takeover);
      ev_shadow <= open ? groups : 2'd0;
      ev_no_slot <= p2_no_slot;
      ev_lag_reject <= p2_open && reject;
    end
  end

  always_ff @(posedge clock) begin
    alloc_slot <= p2_slot;
    alloc_amplitude <= p2_amplitude;
    alloc_lag <= LEVEL_W'(new_lag);
    alloc_grid <= grid;
    alloc_phase <= p2_phase;
    for (int j = 0; j < SPS; j++) begin
      lag_value[j] <= p2_lag[j] + delta;
    end
  end

endmodule
