module sqr_slot_table
  import sqr_pkg::*;
#(
  parameter int SLOTS_PER_SECTOR = 8,
  localparam int SLOTS = SECTORS * SLOTS_PER_SECTOR,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  input  logic                                   alloc_valid,
  input  logic [SLOT_W-1:0]                      alloc_slot,
  input  logic [INDEX_W-1:0]                     alloc_start,
  input  logic [AMP_W-1:0]                       alloc_amplitude,
  input  logic                                   alloc_shadow,
  input  logic [LAG_W-1:0]                       alloc_lag,
  input  logic [9:0]                             alloc_start_chip,
  input  logic [2:0]                             alloc_start_phase,
  input  logic                                   swap_valid,
  input  logic [SLOT_W-1:0]                      swap_slot,
  input  logic [SLOTS-1:0]                       lag_update,
  input  logic [SLOTS_PER_SECTOR-1:0][LAG_W-1:0] lag_value,

  input  logic                                   writeback_valid,
  input  logic [SLOT_W-1:0]                      writeback_slot,
  input  logic [CHIP_W-1:0]                      writeback_chip,
  input  logic [21:0]                            writeback_residual,
  input  logic                                   writeback_shift,
  input  logic                                   writeback_bit,
  input  logic                                   writeback_long,
  input  logic                                   writeback_uncertain,
  input  logic [2:0]                             writeback_flag_count,
  input  logic [FLAGS-1:0][POSITION_W-1:0]       writeback_flag_position,
  input  logic [FLAGS-1:0][7:0]                  writeback_flag_code,
  input  logic [2:0]                             writeback_short_count,
  input  logic [FLAGS-1:0][5:0]                  writeback_short_position,
  input  logic                                   writeback_drain,
  input  logic                                   writeback_release,

  output logic [SLOTS-1:0]                       slot_used,
  output logic [SLOTS-1:0]                       slot_open,
  output logic [SLOTS-1:0]                       slot_drain,
  output logic [SLOTS-1:0]                       slot_shadow,
  output logic [SLOTS-1:0][INDEX_W-1:0]          slot_start,
  output logic [SLOTS-1:0][AMP_W-1:0]            slot_amplitude,
  output logic [SLOTS-1:0][LAG_W-1:0]            slot_lag,
  output logic [SLOTS-1:0][9:0]                  slot_start_chip,
  output logic [SLOTS-1:0][2:0]                  slot_start_phase,
  output logic [SLOTS-1:0][CHIP_W-1:0]           slot_chip,
  output logic [SLOTS-1:0][21:0]                 slot_residual,
  output logic [SLOTS-1:0][31:0]                 slot_history,
  output logic [SLOTS-1:0]                       slot_long,
  output logic [SLOTS-1:0]                       slot_uncertain,
  output logic [SLOTS-1:0][2:0]                  slot_flag_count,
  output logic [SLOTS-1:0][FLAGS-1:0][POSITION_W-1:0] slot_flag_position,
  output logic [SLOTS-1:0][FLAGS-1:0][7:0]       slot_flag_code,
  output logic [SLOTS-1:0][2:0]                  slot_short_count,
  output logic [SLOTS-1:0][FLAGS-1:0][5:0]       slot_short_position,

  output logic [SLOTS-1:0]                       release_pending,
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

  logic [111:0] message [SLOTS];

  for (genvar x = 0; x < SLOTS; x++) begin : g_slot
    logic                           allocate;
    logic                           swap;
    logic                           writeback;
    logic                           free;
    logic                           shift;
    logic                           allocation_clock;
    logic                           tracker_clock;
    logic                           message_clock;
    logic [1:0]                     state;
    logic                           shadow;
    logic [LAG_W-1:0]               lag;
    logic [INDEX_W-1:0]             start;
    logic [AMP_W-1:0]               amplitude;
    logic [9:0]                     start_chip;
    logic [2:0]                     start_phase;
    logic [CHIP_W-1:0]              chip;
    logic [21:0]                    residual;
    logic                           long;
    logic                           uncertain;
    logic [2:0]                     flag_count;
    logic [FLAGS-1:0][POSITION_W-1:0] flag_position;
    logic [FLAGS-1:0][7:0]          flag_code;
    logic [2:0]                     short_count;
    logic [FLAGS-1:0][5:0]          short_position;
    logic [111:0]                   bits;

    assign allocate = alloc_valid && alloc_slot == SLOT_W'(x);
    assign swap = swap_valid && swap_slot == SLOT_W'(x);
    assign writeback = writeback_valid && writeback_slot == SLOT_W'(x);
    assign free = (copy_done || copy_drop) && copy_slot == SLOT_W'(x);
    assign shift = writeback && writeback_shift;

    // one gate for each group of fields that is written together, so no field needs a hold multiplexer
    sqr_clock_gate u_allocation_gate (
      .clock(clock),
      .enable(allocate),
      .test_enable(scan_en),
      .gated_clock(allocation_clock)
    );

    sqr_clock_gate u_tracker_gate (
      .clock(clock),
      .enable(allocate || writeback),
      .test_enable(scan_en),
      .gated_clock(tracker_clock)
    );

    sqr_clock_gate u_message_gate (
      .clock(clock),
      .enable(shift),
      .test_enable(scan_en),
      .gated_clock(message_clock)
    );

    // state, role and lag
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        state <= STATE_FREE;
        shadow <= 1'b0;
        lag <= '0;
      end else begin
        if (allocate) begin
          state <= STATE_DECODE;
        end else if (free) begin
          state <= STATE_FREE;
        end else if (writeback && writeback_release) begin
          state <= shadow ? STATE_FREE : STATE_COPY;
        end else if (writeback && writeback_drain) begin
          state <= STATE_DRAIN;
        end

        if (allocate) begin
          shadow <= alloc_shadow;
        end else if (swap) begin
          shadow <= 1'b1;
        end

        if (allocate) begin
          lag <= alloc_lag;
        end else if (lag_update[x]) begin
          lag <= lag_value[x % SLOTS_PER_SECTOR];
        end
      end
    end

    always_ff @(posedge allocation_clock) begin
      start <= alloc_start;
      amplitude <= alloc_amplitude;
      start_chip <= alloc_start_chip;
      start_phase <= alloc_start_phase;
    end

    // only the chip counter and the flag count need a value at allocation
    always_ff @(posedge tracker_clock) begin
      chip <= allocate ? CHIP_W'(PREAMBLE_CHIPS) : writeback_chip;
      flag_count <= allocate ? 3'd0 : writeback_flag_count;
      residual <= writeback_residual;
      long <= writeback_long;
      uncertain <= writeback_uncertain;
      flag_position <= writeback_flag_position;
      flag_code <= writeback_flag_code;
      short_count <= writeback_short_count;
      short_position <= writeback_short_position;
    end

    always_ff @(posedge message_clock) begin
      bits <= {bits[110:0], writeback_bit};
    end

    assign slot_used[x] = state != STATE_FREE;
    assign slot_open[x] = state == STATE_DECODE;
    assign slot_drain[x] = state == STATE_DRAIN;
    assign slot_shadow[x] = shadow && state == STATE_DECODE;
    assign release_pending[x] = state == STATE_COPY;
    assign slot_start[x] = start;
    assign slot_amplitude[x] = amplitude;
    assign slot_start_chip[x] = start_chip;
    assign slot_start_phase[x] = start_phase;
    assign slot_lag[x] = lag;
    assign slot_chip[x] = chip;
    assign slot_residual[x] = residual;
    assign slot_long[x] = long;
    assign slot_uncertain[x] = uncertain;
    assign slot_flag_count[x] = flag_count;
    assign slot_flag_position[x] = flag_position;
    assign slot_flag_code[x] = flag_code;
    assign slot_short_count[x] = short_count;
    assign slot_short_position[x] = short_position;
    assign slot_history[x] = bits[31:0];
    assign message[x] = bits;
  end

  // copy word of the slot being copied
  logic [111:0]                   copy_message;
  logic                           copy_long;
  logic                           copy_uncertain;
  logic                           copy_short;
  logic [AMP_W-1:0]               copy_full_amplitude;
  logic [15:0]                    copy_amplitude;
  logic [FLAGS-1:0][POSITION_W-1:0] copy_list_position;
  logic [FLAGS-1:0][5:0]          copy_list_short_position;
  logic [INDEX_W-1:0]             copy_start;
  logic [2:0]                     copy_flag_count;
  logic [FLAGS-1:0][POSITION_W-1:0] copy_position;
  logic [2:0]                     copy_short_count;
  logic [FLAGS-1:0][5:0]          copy_short_position;
  logic [1:0]                     copy_sector;
  logic [3:0]                     copy_slot_in_sector;
  logic [111:0]                   copy_bits;

  assign copy_message = message[copy_slot];
  assign copy_long = slot_long[copy_slot];
  assign copy_uncertain = slot_uncertain[copy_slot];
  assign copy_full_amplitude = slot_amplitude[copy_slot];
  assign copy_amplitude = 16'(copy_full_amplitude >> 3);
  assign copy_list_position = slot_flag_position[copy_slot];
  assign copy_list_short_position = slot_short_position[copy_slot];
  assign copy_start = slot_start[copy_slot];
  assign copy_flag_count = slot_flag_count[copy_slot];
  assign copy_short_count = copy_uncertain ? slot_short_count[copy_slot] : 3'd0;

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
  assign copy_short = !copy_long && !copy_uncertain;
  assign copy_bits = copy_short ? {copy_message[55:0], 56'd0} : copy_message;

  always_comb begin
    case (copy_word_index)
      3'd0: copy_word = copy_bits[111:80];
      3'd1: copy_word = copy_bits[79:48];
      3'd2: copy_word = copy_bits[47:16];
      3'd3: copy_word = {copy_bits[15:0], copy_amplitude};
      3'd4: copy_word = copy_start;
      3'd5: copy_word = {copy_sector, copy_slot_in_sector, copy_long, copy_uncertain, copy_flag_count, copy_position[0], copy_position[1], copy_position[2]};
      3'd6: copy_word = {copy_position[3], copy_position[4], copy_short_count, 1'b0, copy_short_position[0], 1'b0, copy_short_position[1], 1'b0};
      default: copy_word = {1'b0, copy_short_position[2], 1'b0, copy_short_position[3], 1'b0, copy_short_position[4], 11'd0};
    endcase
  end

endmodule
