`timescale 1ns/1ps

package sqr_model_pkg;

  // mode s framing
  localparam logic [23:0] GENERATOR = 24'hFFF409;
  localparam int LONG_BITS = 112;
  localparam int SHORT_BITS = 56;
  localparam int PARITY_BITS = 24;
  localparam int CHIP_SAMPLES = 5;
  localparam int PREAMBLE_CHIPS = 16;
  localparam int LONG_SAMPLES = 1200;
  localparam int SHORT_SAMPLES = 640;
  localparam int MAX_CHIPS = 240;
  localparam int MAX_FLAGS = 5;

  // block sizes seen in CONFIG
  localparam int SECTORS = 4;
  localparam int STORE_BUFFERS = 64;
  localparam int FIFO_RECORDS = 32;
  localparam int RECORD_WORDS = 8;
  localparam int RECORD_MARKER = 4'hA;

  typedef logic [0:LONG_BITS-1] message_t;

  typedef struct {
    int         sector;
    int         slot;
    bit         long_format;
    bit         crc_ok;
    bit         corrected;
    int         flips;
    int         sequence_number;
    logic [31:0] timestamp;
    int         amplitude;
    int         flags;
    message_t   bits;
    int         trials;
    logic [23:0] syndrome;
  } record_t;

  typedef logic [31:0] record_words_t [RECORD_WORDS];

  // the cases call these from many places, and Verilator would otherwise
  // inline every call, so each function is kept out of line

  // crc-24

  function automatic logic [23:0] parity_of(message_t bits, int count);
    /*verilator no_inline_task*/
    logic [23:0] remainder;
    logic feedback;

    remainder = '0;
    for (int i = 0; i < count; i++) begin
      feedback = bits[i] ^ remainder[23];
      remainder = {remainder[22:0], 1'b0};
      if (feedback) begin
        remainder ^= GENERATOR;
      end
    end
    return remainder;
  endfunction

  function automatic logic [23:0] parity_field(message_t bits, int length);
    /*verilator no_inline_task*/
    logic [23:0] field;

    for (int i = 0; i < PARITY_BITS; i++) begin
      field[23-i] = bits[length-PARITY_BITS+i];
    end
    return field;
  endfunction

  function automatic logic [23:0] syndrome_of(message_t bits, int length);
    /*verilator no_inline_task*/
    return parity_of(bits, length - PARITY_BITS) ^ parity_field(bits, length);
  endfunction

  // syndrome of a single flipped bit
  function automatic logic [23:0] position_syndrome(int position, int length);
    /*verilator no_inline_task*/
    message_t unit;

    unit = '0;
    unit[position] = 1'b1;
    return syndrome_of(unit, length);
  endfunction

  function automatic int length_of(message_t bits);
    /*verilator no_inline_task*/
    return bits[0] ? LONG_BITS : SHORT_BITS;
  endfunction

  function automatic int samples_of(int length);
    /*verilator no_inline_task*/
    return length == LONG_BITS ? LONG_SAMPLES : SHORT_SAMPLES;
  endfunction

  // messages

  function automatic message_t put_field(message_t bits, int first, int width, logic [63:0] value);
    /*verilator no_inline_task*/
    for (int i = 0; i < width; i++) begin
      bits[first+i] = value[width-1-i];
    end
    return bits;
  endfunction

  function automatic message_t seal(message_t bits, int length);
    /*verilator no_inline_task*/
    return put_field(bits, length - PARITY_BITS, PARITY_BITS, 64'(parity_of(bits, length - PARITY_BITS)));
  endfunction

  function automatic message_t make_df17(logic [2:0] capability, logic [23:0] address, logic [55:0] payload);
    /*verilator no_inline_task*/
    message_t bits;

    bits = '0;
    bits = put_field(bits, 0, 5, 64'd17);
    bits = put_field(bits, 5, 3, 64'(capability));
    bits = put_field(bits, 8, 24, 64'(address));
    bits = put_field(bits, 32, 56, 64'(payload));
    return seal(bits, LONG_BITS);
  endfunction

  // interrogator code zero, so the parity field is the plain crc
  function automatic message_t make_df11(logic [2:0] capability, logic [23:0] address);
    /*verilator no_inline_task*/
    message_t bits;

    bits = '0;
    bits = put_field(bits, 0, 5, 64'd11);
    bits = put_field(bits, 5, 3, 64'(capability));
    bits = put_field(bits, 8, 24, 64'(address));
    return seal(bits, SHORT_BITS);
  endfunction

  // the serial keeps every address distinct, because records are matched
  // to their messages by content and $urandom can repeat a short run
  int message_serial = 0;

  function automatic logic [23:0] unique_address();
    message_serial++;
    return {12'(message_serial), 12'($urandom())};
  endfunction

  function automatic message_t random_message(bit long_format);
    logic [55:0] payload;

    payload = {$urandom(), $urandom()};
    if (long_format) begin
      return make_df17(3'd5, unique_address(), payload);
    end
    return make_df11(3'd5, unique_address());
  endfunction

  // bits 1,1,x,0,0 give energy on all four preamble chips of a later start
  function automatic message_t preamble_like_df17(logic [23:0] address);
    /*verilator no_inline_task*/
    logic [55:0] payload;
    int first;

    payload = {$urandom(), $urandom()};
    for (int run = 0; run < 6; run++) begin
      first = 55 - 9 * run;
      payload[first] = 1'b1;
      payload[first-1] = 1'b1;
      payload[first-3] = 1'b0;
      payload[first-4] = 1'b0;
    end
    return make_df17(3'd5, address, payload);
  endfunction

  function automatic int preamble_runs(message_t bits, int length);
    /*verilator no_inline_task*/
    int runs;

    runs = 0;
    for (int i = 0; i + 4 < length; i++) begin
      if (bits[i] && bits[i+1] && !bits[i+3] && !bits[i+4]) begin
        runs++;
      end
    end
    return runs;
  endfunction

  // chip pattern: preamble chips 0, 2, 7 and 9, then two chips a bit
  function automatic bit chip_on(message_t bits, int length, int chip);
    /*verilator no_inline_task*/
    int bit_index;

    if (chip < PREAMBLE_CHIPS) begin
      return chip == 0 || chip == 2 || chip == 7 || chip == 9;
    end
    bit_index = (chip - PREAMBLE_CHIPS) / 2;
    if (bit_index >= length) begin
      return 1'b0;
    end
    return ((chip - PREAMBLE_CHIPS) % 2 == 0) ? bits[bit_index] : !bits[bit_index];
  endfunction

  // corrector

  typedef struct {
    bit       crc_ok;
    bit       no_message;
    bit       long_format;
    int       flips;
    int       flags;
    message_t bits;
    logic [23:0] syndrome;
    int       trials;
  } outcome_t;

  typedef struct {
    bit       success;
    int       tests;
    int       flips;
    message_t bits;
  } search_t;

  // test t takes the gray subset t ^ (t >> 1), candidate i on code bit i
  function automatic search_t search(message_t bits, int length, logic [23:0] start, int candidates [$]);
    /*verilator no_inline_task*/
    search_t result;
    logic [23:0] running;
    int code;

    result.success = 1'b0;
    result.bits = bits;
    result.flips = 0;
    running = start;
    for (int test = 0; test < (1 << candidates.size()); test++) begin
      code = test ^ (test >> 1);
      if (test > 0) begin
        for (int i = 0; i < candidates.size(); i++) begin
          if (((test >> i) & 1) == 1) begin
            running ^= position_syndrome(candidates[i], length);
            break;
          end
        end
      end
      result.tests = test + 1;
      if (running == 0) begin
        result.success = 1'b1;
        for (int i = 0; i < candidates.size(); i++) begin
          if (code[i]) begin
            result.bits[candidates[i]] = !result.bits[candidates[i]];
            result.flips++;
          end
        end
        return result;
      end
    end
    return result;
  endfunction

  function automatic message_t clear_from(message_t bits, int length);
    /*verilator no_inline_task*/
    for (int i = length; i < LONG_BITS; i++) begin
      bits[i] = 1'b0;
    end
    return bits;
  endfunction

  // positions and short_positions are the stored lists in list order
  function automatic outcome_t correct(message_t received, bit uncertain, int positions [$], int short_positions [$]);
    /*verilator no_inline_task*/
    outcome_t outcome;
    search_t result;
    int decided_length;
    int length;
    int tests;
    int candidates [$];
    int list [$];
    message_t fixed;
    logic [23:0] start;
    bit format_flip;
    bit no_message;

    decided_length = received[0] ? LONG_BITS : SHORT_BITS;
    tests = 0;
    no_message = 1'b0;
    for (int pass = 0; pass < (uncertain ? 2 : 1); pass++) begin
      length = (pass == 0) ? decided_length : LONG_BITS + SHORT_BITS - decided_length;
      if (uncertain && length == SHORT_BITS) begin
        list = short_positions;
      end else begin
        list = positions;
      end
      fixed = received;
      start = syndrome_of(received, length);
      format_flip = 1'b0;
      if (uncertain && fixed[0] != (length == LONG_BITS)) begin
        fixed[0] = !fixed[0];
        start ^= position_syndrome(0, length);
        format_flip = 1'b1;
      end
      candidates.delete();
      foreach (list[k]) begin
        if (list[k] < length && (!uncertain || list[k] > 0) && candidates.size() < (uncertain ? 4 : 5)) begin
          candidates.push_back(list[k]);
        end
      end
      result = search(fixed, length, start, candidates);
      tests += result.tests;

      // the all-zero word passes the crc but is no message, and ends the search
      if (result.success && clear_from(result.bits, length) == '0) begin
        no_message = 1'b1;
        break;
      end
      if (result.success) begin
        outcome.crc_ok = 1'b1;
        outcome.no_message = 1'b0;
        outcome.long_format = (length == LONG_BITS);
        outcome.flips = result.flips + format_flip;
        outcome.flags = list.size();
        outcome.bits = clear_from(result.bits, length);
        outcome.syndrome = '0;
        outcome.trials = tests - 1;
        return outcome;
      end
    end

    outcome.crc_ok = 1'b0;
    outcome.no_message = no_message;
    outcome.long_format = (decided_length == LONG_BITS);
    outcome.flips = 0;
    outcome.flags = (uncertain && decided_length == SHORT_BITS) ? short_positions.size() : positions.size();
    outcome.bits = clear_from(received, decided_length);
    outcome.syndrome = syndrome_of(received, decided_length);
    outcome.trials = tests - 1;
    return outcome;
  endfunction

  // records

  function automatic record_words_t pack_record(record_t record);
    /*verilator no_inline_task*/
    record_words_t words;
    message_t bits;

    bits = record.bits;
    if (!record.long_format) begin
      bits[SHORT_BITS:LONG_BITS-1] = '0;
    end
    words[0] = {4'(RECORD_MARKER), 2'(record.sector), 4'(record.slot), record.long_format, record.crc_ok,
                record.corrected, 3'(record.flips), 16'(record.sequence_number)};
    words[1] = record.timestamp;
    words[2] = {16'(record.amplitude), 3'(record.flags), 13'd0};
    words[3] = bits[0:31];
    words[4] = bits[32:63];
    words[5] = bits[64:95];
    words[6] = {bits[96:111], 16'd0};
    words[7] = {8'(record.trials), record.syndrome};
    return words;
  endfunction

  function automatic record_t unpack_record(record_words_t words);
    /*verilator no_inline_task*/
    record_t record;

    record.sector = int'(words[0][27:26]);
    record.slot = int'(words[0][25:22]);
    record.long_format = words[0][21];
    record.crc_ok = words[0][20];
    record.corrected = words[0][19];
    record.flips = int'(words[0][18:16]);
    record.sequence_number = int'(words[0][15:0]);
    record.timestamp = words[1];
    record.amplitude = int'(words[2][31:16]);
    record.flags = int'(words[2][15:13]);
    record.bits = {words[3], words[4], words[5], words[6][31:16]};
    record.trials = int'(words[7][31:24]);
    record.syndrome = words[7][23:0];
    return record;
  endfunction

  // rules every record obeys on its own; returns the first broken one
  function automatic string record_fault(record_words_t words, int slots_per_sector);
    /*verilator no_inline_task*/
    record_t record;
    int length;

    record = unpack_record(words);
    length = record.long_format ? LONG_BITS : SHORT_BITS;
    if (words[0][31:28] != 4'(RECORD_MARKER)) begin
      return $sformatf("marker %h", words[0][31:28]);
    end
    if (record.slot >= slots_per_sector) begin
      return $sformatf("slot %0d of %0d", record.slot, slots_per_sector);
    end
    if (words[2][12:0] != 0 || words[6][15:0] != 0) begin
      return "reserved bits set";
    end
    if (!record.long_format && record.bits[SHORT_BITS:LONG_BITS-1] != 0) begin
      return "56-bit record with bits past 55";
    end
    if (record.long_format != record.bits[0]) begin
      return "long flag against the format bit";
    end
    if (record.syndrome != syndrome_of(record.bits, length)) begin
      return $sformatf("syndrome %h, message gives %h", record.syndrome, syndrome_of(record.bits, length));
    end
    if (record.crc_ok != (record.syndrome == 0)) begin
      return "crc flag against the syndrome";
    end
    if (record.corrected != (record.flips != 0) || (record.corrected && !record.crc_ok)) begin
      return "corrected flag against the flip count";
    end
    if (record.flips > record.flags + 1 || record.flags > MAX_FLAGS) begin
      return $sformatf("%0d flips of %0d flags", record.flips, record.flags);
    end
    if (record.trials > (1 << MAX_FLAGS) - 1) begin
      return $sformatf("%0d trials", record.trials);
    end
    return "";
  endfunction

  function automatic string describe(record_t record);
    /*verilator no_inline_task*/
    return $sformatf("sector %0d slot %0d seq %0d ts %0d amp %0d %s crc_ok %0d corrected %0d flips %0d flags %0d trials %0d bits %h",
                     record.sector, record.slot, record.sequence_number, record.timestamp, record.amplitude,
                     record.long_format ? "long" : "short", record.crc_ok, record.corrected, record.flips,
                     record.flags, record.trials, record.bits);
  endfunction

  // registers

  typedef enum int {READ_ONLY, READ_WRITE, WRITE_ONLY, UNMAPPED} access_t;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] SLOT_OPEN = 12'h010;
  localparam logic [11:0] SLOT_SHADOW = 12'h014;
  localparam logic [11:0] DET_RATIO = 12'h020;
  localparam logic [11:0] DET_MIN = 12'h024;
  localparam logic [11:0] FLAG_FRACTION = 12'h028;
  localparam logic [11:0] DUP_WINDOW = 12'h02C;
  localparam logic [11:0] CLEAR = 12'h030;
  localparam logic [11:0] COUNT_BASE = 12'h040;
  localparam logic [11:0] STICKY = 12'h080;
  localparam logic [11:0] ROUND_MAX = 12'h084;
  localparam logic [11:0] TIMESTAMP = 12'h088;
  localparam logic [11:0] NOISE_BASE = 12'h090;

  localparam logic [31:0] ID_VALUE = 32'h5351_5201;

  localparam int SAMPLES = 0;
  localparam int DETECTIONS = 1;
  localparam int DUPLICATES = 2;
  localparam int SHADOWS = 3;
  localparam int NO_SLOT = 4;
  localparam int LAG_REJECTS = 5;
  localparam int RELEASED = 6;
  localparam int STORE_DROPS = 7;
  localparam int RECORDS_OK = 8;
  localparam int RECORDS_CORRECTED = 9;
  localparam int RECORDS_FAILED = 10;
  localparam int FIFO_WAIT = 11;
  localparam int COUNTERS = 12;

  localparam int STICKY_STORE_FULL = 0;
  localparam int STICKY_FIFO_FULL = 1;
  localparam int STICKY_NO_SLOT = 2;
  localparam int STICKY_LAG_LIMIT = 3;

  function automatic logic [11:0] counter_address(int n);
    /*verilator no_inline_task*/
    return COUNT_BASE + 12'(4 * n);
  endfunction

  function automatic access_t access_of(logic [11:0] address);
    /*verilator no_inline_task*/
    if (address[1:0] != 0) begin
      return UNMAPPED;
    end
    case (address)
      ID, CONFIG, STATUS, SLOT_OPEN, SLOT_SHADOW, STICKY, ROUND_MAX, TIMESTAMP: return READ_ONLY;
      CTRL, DET_RATIO, DET_MIN, FLAG_FRACTION, DUP_WINDOW: return READ_WRITE;
      CLEAR: return WRITE_ONLY;
      default: ;
    endcase
    if (address >= COUNT_BASE && address < COUNT_BASE + 4 * COUNTERS) begin
      return READ_ONLY;
    end
    if (address >= NOISE_BASE && address < NOISE_BASE + 4 * SECTORS) begin
      return READ_ONLY;
    end
    return UNMAPPED;
  endfunction

  // bits that may read as one
  function automatic logic [31:0] read_mask(logic [11:0] address, int slots_per_sector);
    /*verilator no_inline_task*/
    case (address)
      ID, CONFIG, TIMESTAMP: return '1;
      CTRL: return 32'h3;
      STATUS: return 32'h003F_007F;
      SLOT_OPEN, SLOT_SHADOW: return slots_per_sector * SECTORS >= 32 ? '1 : (32'd1 << (slots_per_sector * SECTORS)) - 1;
      DET_RATIO: return 32'hFF;
      DET_MIN: return 32'h7_FFFF;
      FLAG_FRACTION, DUP_WINDOW: return 32'hF;
      CLEAR: return '0;
      STICKY: return 32'hF;
      ROUND_MAX: return 32'hFFFF;
      default: ;
    endcase
    if (address >= NOISE_BASE && address < NOISE_BASE + 4 * SECTORS) begin
      return 32'hFFFF;
    end
    if (address >= COUNT_BASE && address < COUNT_BASE + 4 * COUNTERS) begin
      return '1;
    end
    return '0;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    /*verilator no_inline_task*/
    case (address)
      CTRL: return 32'h1;
      DET_RATIO: return 32'd12;
      DET_MIN: return 32'd400;
      FLAG_FRACTION: return 32'd4;
      DUP_WINDOW: return 32'd4;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] config_value(int slots_per_sector);
    /*verilator no_inline_task*/
    return {8'(FIFO_RECORDS), 8'(STORE_BUFFERS), 8'(SECTORS), 8'(slots_per_sector)};
  endfunction

  function automatic logic [31:0] apply_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
    /*verilator no_inline_task*/
    logic [31:0] value;

    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobes[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

endpackage
