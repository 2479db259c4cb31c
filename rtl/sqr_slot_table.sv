module sqr_slot_table
  import sqr_pkg::*;
#(
  parameter int SLOTS_PER_SECTOR = 8,
  localparam int SLOTS = SECTORS * SLOTS_PER_SECTOR,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int LEVEL_W = 5,
  localparam int CODE_W = 6,
  localparam int RESIDUAL_W = 17
) (
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [INDEX_W-1:0]                     sample_index,

  input  logic                                   alloc_valid,
  input  logic [SLOT_W-1:0]                      alloc_slot,
  input  logic [15:0]                            alloc_amplitude,
  input  logic [LEVEL_W-1:0]                     alloc_lag,
  input  logic [10:0]                            alloc_grid,
  input  logic [2:0]                             alloc_phase,
  input  logic [SLOTS-1:0]                       lag_update,
  input  logic [SLOTS_PER_SECTOR-1:0][LEVEL_W-1:0] lag_value,
  input  logic [SLOTS-1:0][11:0]                 slot_start,
  input  logic [SLOTS-1:0]                       slot_shadow_role,

  input  logic                                   writeback_valid,
  input  logic [SLOT_W-1:0]                      writeback_slot,
  input  logic [CHIP_W-1:0]                      writeback_chip,
  input  logic [15:0]                            writeback_tracked,
  input  logic [1:0]                             writeback_vote,
  input  logic                                   writeback_move,
  input  logic [10:0]                            writeback_grid,
  input  logic [2:0]                             writeback_phase,
  input  logic [RESIDUAL_W-1:0]                  writeback_residual,
  input  logic                                   writeback_quiet,
  input  logic                                   writeback_long,
  input  logic                                   writeback_uncertain,
  input  logic [2:0]                             writeback_flag_count,
  input  logic [EMPTY_W-1:0]                     writeback_empty_count,
  input  logic                                   writeback_shift,
  input  logic                                   writeback_bit,
  input  logic                                   writeback_insert,
  input  logic [FLAGS-1:0][POSITION_W-1:0]       writeback_flag_position,
  input  logic [FLAGS-1:0][CODE_W-1:0]           writeback_flag_code,
  input  logic                                   writeback_freeze,
  input  logic [2:0]                             writeback_short_count,
  input  logic [FLAGS-1:0][5:0]                  writeback_short_position,
  input  logic                                   writeback_drain,
  input  logic                                   writeback_release,

  output logic [SLOTS-1:0]                       slot_open,
  output logic [SLOTS-1:0]                       slot_drain,
  output logic [SLOTS-1:0]                       slot_shadow,
  output logic [SLOTS-1:0]                       slot_free,
  output logic [SLOTS-1:0][15:0]                 slot_amplitude,
  output logic [SLOTS-1:0][15:0]                 slot_tracked,
  output logic [SLOTS-1:0][LEVEL_W-1:0]          slot_lag,
  output logic [SLOTS-1:0][10:0]                 slot_grid,
  output logic [SLOTS-1:0][2:0]                  slot_phase,
  output logic [SLOTS-1:0][CHIP_W-1:0]           slot_chip,
  output logic [SLOTS-1:0]                       slot_uncertain,
  output logic [SLOTS-1:0]                       slot_long,
  output logic [SLOTS-1:0][31:0]                 slot_history,

  input  logic [SLOT_W-1:0]                      read_slot,
  output logic [RESIDUAL_W-1:0]                  read_residual,
  output logic [15:0]                            read_tracked,
  output logic [1:0]                             read_vote,
  output logic                                   read_quiet,

  input  logic [SLOT_W-1:0]                      list_slot,
  output logic                                   list_long,
  output logic                                   list_uncertain,
  output logic [CHIP_W-1:0]                      list_chip,
  output logic [10:0]                            list_grid,
  output logic [2:0]                             list_phase,
  output logic [2:0]                             list_flag_count,
  output logic [FLAGS-1:0][POSITION_W-1:0]       list_flag_position,
  output logic [FLAGS-1:0][CODE_W-1:0]           list_flag_code,
  output logic [EMPTY_W-1:0]                     list_empty_count,

  output logic [SLOTS-1:0]                       release_pending,
  input  logic                                   copy_start,
  input  logic [SLOT_W-1:0]                      copy_slot,
  input  logic [2:0]                             copy_word_index,
  output logic [31:0]                            copy_word,
  input  logic                                   copy_done,
  input  logic                                   copy_drop
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;
  localparam logic [1:0] STATE_COPY = 2'd3;

  localparam int READ_W = RESIDUAL_W + 16 + 2 + 1;
  localparam int LIST_W = 2 + CHIP_W + 14 + 3 + FLAGS * (POSITION_W + CODE_W) + EMPTY_W;
  localparam int COPY_W = 112 + 2 + 3 + FLAGS * POSITION_W + 3 + FLAGS * 6 + 1 + 16 + 12;

  // fields of every slot for the read ports and the copy
  logic [READ_W-1:0] read_view [SLOTS];
  logic [LIST_W-1:0] list_view [SLOTS];
  logic [COPY_W-1:0] copy_view [SLOTS];
  logic [SLOTS-1:0]  copy_select;

  for (genvar x = 0; x < SLOTS; x++) begin : g_slot
    logic                  allocate;
    logic                  writeback;
    logic                  free;
    logic                  allocation_clock;
    logic                  grid_clock;
    logic                  tracker_clock;
    logic                  flag_clock;
    logic                  short_clock;
    logic                  message_clock;
    logic [1:0]            state;
    logic [LEVEL_W-1:0]    lag;
    logic [15:0]           amplitude;
    logic [10:0]           grid;
    logic [2:0]            phase;
    logic [CHIP_W-1:0]     chip;
    logic [15:0]           tracked;
    logic [1:0]            vote;
    logic                  uncertain;
    logic [RESIDUAL_W-1:0] residual;
    logic                  quiet;
    logic                  long;
    logic [2:0]            flag_count;
    logic [EMPTY_W-1:0]    empty_count;
    logic [FLAGS-1:0][POSITION_W-1:0] flag_position;
    logic [FLAGS-1:0][CODE_W-1:0] flag_code;
    logic [2:0]            short_count;
    logic [FLAGS-1:0][5:0] short_position;
    logic [111:0]          message;

    assign allocate = alloc_valid && alloc_slot == SLOT_W'(x);
    assign writeback = writeback_valid && writeback_slot == SLOT_W'(x);
    assign free = ((copy_done || copy_drop) && copy_slot == SLOT_W'(x)) || (writeback && writeback_release && slot_shadow_role[x]);

    // one gate for each group of fields that is written together, so no field needs a hold multiplexer
    sqr_clock_gate u_allocation_gate (
      .clock(clock),
      .enable(allocate),
      .test_enable(scan_en),
      .gated_clock(allocation_clock)
    );

    sqr_clock_gate u_grid_gate (
      .clock(clock),
      .enable(allocate || (writeback && writeback_move)),
      .test_enable(scan_en),
      .gated_clock(grid_clock)
    );

    sqr_clock_gate u_tracker_gate (
      .clock(clock),
      .enable(allocate || writeback),
      .test_enable(scan_en),
      .gated_clock(tracker_clock)
    );

    sqr_clock_gate u_flag_gate (
      .clock(clock),
      .enable(writeback && writeback_insert),
      .test_enable(scan_en),
      .gated_clock(flag_clock)
    );

    sqr_clock_gate u_short_gate (
      .clock(clock),
      .enable(writeback && writeback_freeze),
      .test_enable(scan_en),
      .gated_clock(short_clock)
    );

    sqr_clock_gate u_message_gate (
      .clock(clock),
      .enable(writeback && writeback_shift),
      .test_enable(scan_en),
      .gated_clock(message_clock)
    );

    // state and lag
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        state <= STATE_FREE;
        lag <= '0;
      end else begin
        if (allocate) begin
          state <= STATE_DECODE;
        end else if (free) begin
          state <= STATE_FREE;
        end else if (writeback && writeback_release) begin
          state <= STATE_COPY;
        end else if (writeback && writeback_drain) begin
          state <= STATE_DRAIN;
        end

        if (allocate) begin
          lag <= alloc_lag;
        end else if (lag_update[x]) begin
          lag <= lag_value[x % SLOTS_PER_SECTOR];
        end
      end
    end

    // copy select
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        copy_select[x] <= 1'b0;
      end else if (copy_start) begin
        copy_select[x] <= copy_slot == SLOT_W'(x);
      end
    end

    always_ff @(posedge allocation_clock) begin
      amplitude <= alloc_amplitude;
    end

    always_ff @(posedge grid_clock) begin
      grid <= allocate ? alloc_grid : writeback_grid;
      phase <= allocate ? alloc_phase : writeback_phase;
    end

    // only the chip counter and the tracked amplitude need a value at allocation
    always_ff @(posedge tracker_clock) begin
      chip <= allocate ? CHIP_W'(PREAMBLE_CHIPS) : writeback_chip;
      tracked <= allocate ? alloc_amplitude : writeback_tracked;
      vote <= writeback_vote;
      residual <= writeback_residual;
      quiet <= writeback_quiet;
      long <= writeback_long;
      uncertain <= writeback_uncertain;
      flag_count <= writeback_flag_count;
      empty_count <= writeback_empty_count;
    end

    always_ff @(posedge flag_clock) begin
      flag_position <= writeback_flag_position;
      flag_code <= writeback_flag_code;
    end

    always_ff @(posedge short_clock) begin
      short_count <= writeback_short_count;
      short_position <= writeback_short_position;
    end

    always_ff @(posedge message_clock) begin
      message <= {message[110:0], writeback_bit};
    end

    assign slot_open[x] = state == STATE_DECODE;
    assign slot_drain[x] = state == STATE_DRAIN;
    assign slot_shadow[x] = slot_shadow_role[x] && state == STATE_DECODE;
    assign slot_free[x] = free;
    assign release_pending[x] = state == STATE_COPY;
    assign slot_amplitude[x] = amplitude;
    assign slot_tracked[x] = tracked;
    assign slot_lag[x] = lag;
    assign slot_grid[x] = grid;
    assign slot_phase[x] = phase;
    assign slot_chip[x] = chip;
    assign slot_uncertain[x] = uncertain;
    assign slot_long[x] = long || uncertain;
    assign slot_history[x] = message[31:0];
    assign read_view[x] = {residual, tracked, vote, quiet};
    assign list_view[x] = {long, uncertain, chip, grid, phase, flag_count, flag_position, flag_code, empty_count};
    assign copy_view[x] = copy_select[x] ? {message, long, uncertain, flag_count, flag_position, short_count, short_position, empty_count == EMPTY_W'(EMPTY_LIMIT), amplitude, slot_start[x]} : '0;
  end

  // fields of the visited slot
  assign {read_residual, read_tracked, read_vote, read_quiet} = read_view[read_slot];

  assign {list_long, list_uncertain, list_chip, list_grid, list_phase, list_flag_count, list_flag_position, list_flag_code, list_empty_count} = list_view[list_slot];

  // copy word of the slot being copied
  logic [111:0]                     copy_message;
  logic                             copy_long;
  logic                             copy_uncertain;
  logic [2:0]                       copy_flag_count;
  logic [FLAGS-1:0][POSITION_W-1:0] copy_list_position;
  logic [2:0]                       copy_list_short_count;
  logic [FLAGS-1:0][5:0]            copy_list_short_position;
  logic                             copy_no_message;
  logic [15:0]                      copy_amplitude;
  logic [11:0]                      copy_slot_start;
  logic                             copy_borrow;
  logic [INDEX_W-1:0]               copy_timestamp;
  logic [FLAGS-1:0][POSITION_W-1:0] copy_position;
  logic [2:0]                       copy_short_count;
  logic [FLAGS-1:0][5:0]            copy_short_position;
  logic [1:0]                       copy_sector;
  logic [3:0]                       copy_slot_in_sector;
  logic [111:0]                     copy_bits;

  logic [COPY_W-1:0]                selected_fields;
  logic [COPY_W-1:0]                copy_fields;
  logic                             copy_load;
  logic                             copy_clock;

  always_comb begin
    selected_fields = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected_fields = selected_fields | copy_view[slot];
    end
  end

  // the fields are registered in the cycle after copy_start, so the slot select and the word multiplexer have a cycle each
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_load <= 1'b0;
    end else begin
      copy_load <= copy_start;
    end
  end

  sqr_clock_gate u_copy_gate (
    .clock(clock),
    .enable(copy_load),
    .test_enable(scan_en),
    .gated_clock(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_fields <= selected_fields;
  end

  assign {copy_message, copy_long, copy_uncertain, copy_flag_count, copy_list_position, copy_list_short_count, copy_list_short_position, copy_no_message, copy_amplitude, copy_slot_start} = copy_fields;

  assign copy_short_count = copy_uncertain ? copy_list_short_count : 3'd0;

  // the slot is younger than 4,096 samples, so the upper bits follow from the time base
  logic [19:0] epoch;
  logic [19:0] epoch_before;

  assign epoch = sample_index[31:12];
  assign epoch_before = epoch - 20'd1;
  assign copy_borrow = copy_slot_start > sample_index[11:0];
  assign copy_timestamp = {copy_borrow ? epoch_before : epoch, copy_slot_start};

  // entries beyond a count are never cleared in the slot, so they are masked here
  always_comb begin
    for (int k = 0; k < FLAGS; k++) begin
      copy_position[k] = 3'(k) < copy_flag_count ? copy_list_position[k] : '0;
      copy_short_position[k] = 3'(k) < copy_short_count ? copy_list_short_position[k] : '0;
    end
  end
  assign copy_sector = 2'(copy_slot / SLOT_W'(SLOTS_PER_SECTOR));
  assign copy_slot_in_sector = 4'(copy_slot % SLOT_W'(SLOTS_PER_SECTOR));

  // a 56-bit message sits in the low half of the shift register
  assign copy_bits = !copy_long && !copy_uncertain ? {copy_message[55:0], 56'd0} : copy_message;

  always_comb begin
    case (copy_word_index)
      3'd0: copy_word = copy_bits[111:80];
      3'd1: copy_word = copy_bits[79:48];
      3'd2: copy_word = copy_bits[47:16];
      3'd3: copy_word = {copy_bits[15:0], copy_amplitude};
      3'd4: copy_word = copy_timestamp;
      3'd5: copy_word = {copy_sector, copy_slot_in_sector, copy_long, copy_uncertain, copy_flag_count, copy_position[0], copy_position[1], copy_position[2]};
      3'd6: copy_word = {copy_position[3], copy_position[4], copy_short_count, 1'b0, copy_short_position[0], 1'b0, copy_short_position[1], copy_no_message};
      default: copy_word = {1'b0, copy_short_position[2], 1'b0, copy_short_position[3], 1'b0, copy_short_position[4], 11'd0};
    endcase
  end

endmodule
