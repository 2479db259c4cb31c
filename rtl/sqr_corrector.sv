module sqr_corrector
  import sqr_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        deliver_failed,

  input  logic        store_ready,
  output logic        store_read,
  output logic [2:0]  store_word_index,
  input  logic        store_data_valid,
  input  logic [31:0] store_data,
  output logic        store_release,

  input  logic        fifo_space,
  input  logic        fifo_discard,
  output logic        fifo_write,
  output logic [31:0] fifo_data,

  output logic        ev_ok,
  output logic        ev_corrected,
  output logic        ev_failed,
  output logic        ev_fifo_wait
);

  // position syndromes, E[q] = x^(111-q) mod G; the remainder chain is constant, so this folds to a table
  function automatic logic [23:0] position_syndrome(input logic [POSITION_W-1:0] index);
    logic [23:0] remainder;
    logic [23:0] entry;
    remainder = 24'h000001;
    entry = 24'h0;
    for (int position = LONG_BITS - 1; position >= 0; position--) begin
      if (index == POSITION_W'(position)) begin
        entry = remainder;
      end
      remainder = {remainder[22:0], 1'b0} ^ (remainder[23] ? CRC_POLY : 24'h0);
    end
    return entry;
  endfunction

  localparam logic [23:0] FORMAT_SYNDROME_LONG = position_syndrome(POSITION_W'(0));
  localparam logic [23:0] FORMAT_SYNDROME_SHORT = position_syndrome(POSITION_W'(SHORT_BITS));

  function automatic logic [23:0] crc_step(input logic [23:0] state, input logic [7:0] data);
    logic [23:0] next;
    next = state;
    for (int i = 7; i >= 0; i--) begin
      next = {next[22:0], data[i]} ^ (next[23] ? CRC_POLY : 24'h0);
    end
    return next;
  endfunction

  // load stage
  logic                 load_reading;
  logic                 load_filling;
  logic                 load_full;
  logic                 load_take;
  logic [2:0]           receive_index;
  logic [7:0][31:0]     load_words;
  logic [LONG_BITS-1:0] load_message;
  logic                 crc_active;
  logic [3:0]           crc_byte;
  logic [23:0]          crc;
  logic [23:0]          crc_next;
  logic [23:0]          load_syndrome_short;
  logic [23:0]          load_syndrome_long;

  assign store_release = load_reading && store_word_index == 3'd7;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_reading <= 1'b0;
      store_word_index <= '0;
    end else if (load_reading) begin
      store_word_index <= store_word_index + 1'b1;
      if (store_word_index == 3'd7) begin
        load_reading <= 1'b0;
      end
    end else if (!load_filling && !load_full && store_ready) begin
      load_reading <= 1'b1;
      store_word_index <= '0;
    end
  end

  assign store_read = load_reading;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      receive_index <= '0;
      load_words <= '0;
    end else if (store_data_valid) begin
      load_words[receive_index] <= store_data;
      receive_index <= receive_index + 1'b1;
    end
  end

  assign load_message = {load_words[0], load_words[1], load_words[2], load_words[3][31:16]};
  assign crc_next = crc_step(crc, load_message[LONG_BITS - 1 - 8 * crc_byte -: 8]);

  // both syndromes, a byte a cycle from the cycle after word 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_filling <= 1'b0;
      load_full <= 1'b0;
      crc_active <= 1'b0;
      crc_byte <= '0;
      crc <= '0;
      load_syndrome_short <= '0;
      load_syndrome_long <= '0;
    end else begin
      if (!load_filling && !load_full && !load_reading && store_ready) begin
        load_filling <= 1'b1;
      end

      if (store_data_valid && receive_index == 3'd0) begin
        crc_active <= 1'b1;
        crc_byte <= '0;
        crc <= '0;
      end else if (crc_active) begin
        crc <= crc_next;
        crc_byte <= crc_byte + 1'b1;
        if (crc_byte == 4'd6) begin
          load_syndrome_short <= crc_next;
        end
        if (crc_byte == 4'd13) begin
          load_syndrome_long <= crc_next;
          crc_active <= 1'b0;
          load_filling <= 1'b0;
          load_full <= 1'b1;
        end
      end

      if (load_take) begin
        load_full <= 1'b0;
      end
    end
  end

  // search stage
  typedef enum logic [2:0] {
    WORK_IDLE,
    WORK_SCAN,
    WORK_SEARCH,
    WORK_RESULT,
    WORK_WRITE
  } work_state_t;

  work_state_t             state;
  logic [7:0][31:0]        words;
  logic [23:0]             syndrome_short;
  logic [23:0]             syndrome_long;
  logic                    long_now;
  logic                    second;
  logic [2:0]              scan_index;
  logic [2:0]              kept;
  logic [FLAGS-1:0][POSITION_W-1:0] candidate_position;
  logic [FLAGS-1:0][23:0]  candidate_syndrome;
  logic                    lookup_write;
  logic [2:0]              lookup_slot;
  logic [POSITION_W-1:0]   lookup_index;
  logic [23:0]             running;
  logic [FLAGS-1:0]        trial;
  logic [FLAGS-1:0]        trial_select;
  logic [5:0]              tests;
  logic                    success;
  logic                    long_used;
  logic [FLAGS-1:0]        subset;
  logic                    format_flip;
  logic [2:0]              write_index;
  logic [15:0]             sequence_number;
  logic                    fifo_last;

  // buffer fields
  logic                             long_decided;
  logic                             uncertain;
  logic [2:0]                       flag_count;
  logic [2:0]                       short_count;
  logic [FLAGS-1:0][POSITION_W-1:0] positions;
  logic [FLAGS-1:0][POSITION_W-1:0] short_positions;

  assign long_decided = words[5][25];
  assign uncertain = words[5][24];
  assign flag_count = words[5][23:21];
  assign short_count = words[6][17:15];
  assign positions = {words[6][24:18], words[6][31:25], words[5][6:0], words[5][13:7], words[5][20:14]};
  assign short_positions = {words[7][17:11], words[7][24:18], words[7][31:25], words[6][7:1], words[6][14:8]};

  // candidate list of the length under search
  logic [2:0]            list_count;
  logic [POSITION_W-1:0] list_position;
  logic                  qualified;
  logic                  flip_now;
  logic [23:0]           start_syndrome;

  always_comb begin
    if (uncertain && !long_now) begin
      list_count = short_count;
      list_position = short_positions[scan_index];
    end else begin
      list_count = flag_count;
      list_position = positions[scan_index];
    end

    if (list_count > 3'(FLAGS)) begin
      list_count = 3'(FLAGS);
    end
  end

  assign qualified = scan_index < list_count
                  && list_position < (long_now ? POSITION_W'(LONG_BITS) : POSITION_W'(SHORT_BITS))
                  && (!uncertain || list_position != '0)
                  && kept < (uncertain ? 3'(FLAGS - 1) : 3'(FLAGS));

  assign flip_now = uncertain && (words[0][31] != long_now);
  assign start_syndrome = (long_now ? syndrome_long : syndrome_short)
                        ^ (flip_now ? (long_now ? FORMAT_SYNDROME_LONG : FORMAT_SYNDROME_SHORT) : 24'h0);

  // trial loop; the one-hot select is registered a trial ahead, so the loop holds only the select, XOR and zero detect
  logic [23:0]      selected;
  logic [23:0]      trial_syndrome;
  logic             hit;
  logic             last_trial;
  logic [FLAGS-1:0] trial_following;

  always_comb begin
    selected = '0;
    for (int i = 0; i < FLAGS; i++) begin
      selected |= trial_select[i] ? candidate_syndrome[i] : 24'h0;
    end
  end

  assign trial_syndrome = running ^ selected;
  assign hit = trial_syndrome == '0;
  assign last_trial = trial == FLAGS'((1 << kept) - 1);
  assign trial_following = trial + 1'b1;

  assign load_take = !(state inside {WORK_SCAN, WORK_SEARCH, WORK_RESULT, WORK_WRITE}) && load_full && !fifo_discard;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WORK_IDLE;
      words <= '0;
      syndrome_short <= '0;
      syndrome_long <= '0;
      long_now <= 1'b0;
      second <= 1'b0;
      scan_index <= '0;
      kept <= '0;
      candidate_position <= '0;
      lookup_write <= 1'b0;
      lookup_slot <= '0;
      lookup_index <= '0;
      running <= '0;
      trial <= '0;
      trial_select <= '0;
      tests <= '0;
      success <= 1'b0;
      long_used <= 1'b0;
      subset <= '0;
      format_flip <= 1'b0;
      write_index <= '0;
    end else begin
      case (state)
        WORK_SCAN: begin
          if (scan_index == 3'd0) begin
            running <= start_syndrome;
          end

          lookup_write <= 1'b0;
          if (scan_index < 3'(FLAGS) && qualified) begin
            candidate_position[kept] <= list_position;
            lookup_index <= list_position + (long_now ? POSITION_W'(0) : POSITION_W'(SHORT_BITS));
            lookup_slot <= kept;
            lookup_write <= 1'b1;
            kept <= kept + 1'b1;
          end

          scan_index <= scan_index + 1'b1;
          if (scan_index == 3'(FLAGS)) begin
            trial <= '0;
            trial_select <= '0;
            state <= WORK_SEARCH;
          end
        end

        WORK_SEARCH: begin
          running <= trial_syndrome;
          tests <= tests + 1'b1;
          trial <= trial_following;
          trial_select <= trial_following & -trial_following;

          if (hit) begin
            success <= 1'b1;
            long_used <= long_now;
            subset <= trial ^ (trial >> 1);
            format_flip <= flip_now;
            state <= WORK_RESULT;
          end else if (last_trial) begin
            if (uncertain && !second) begin
              second <= 1'b1;
              long_now <= !long_now;
              scan_index <= '0;
              kept <= '0;
              state <= WORK_SCAN;
            end else begin
              success <= 1'b0;
              long_used <= long_decided;
              subset <= '0;
              format_flip <= 1'b0;
              state <= WORK_RESULT;
            end
          end
        end

        WORK_RESULT: begin
          write_index <= '0;
          if (!success && !deliver_failed) begin
            state <= WORK_IDLE;
          end else begin
            state <= WORK_WRITE;
          end
        end

        WORK_WRITE: begin
          if (fifo_discard) begin
            state <= WORK_IDLE;
          end else if (write_index != 3'd0 || fifo_space) begin
            write_index <= write_index + 1'b1;
            if (write_index == 3'd7) begin
              state <= WORK_IDLE;
            end
          end
        end


        default: begin
          if (load_take) begin
            words <= load_words;
            syndrome_short <= load_syndrome_short;
            syndrome_long <= load_syndrome_long;
            long_now <= load_words[5][25];
            second <= 1'b0;
            tests <= '0;
            scan_index <= '0;
            kept <= '0;
            lookup_write <= 1'b0;
            state <= WORK_SCAN;
          end
        end
      endcase
    end
  end

  // position syndrome look-up, one a cycle behind the scan
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_syndrome <= '0;
    end else if (lookup_write) begin
      candidate_syndrome[lookup_slot] <= position_syndrome(lookup_index);
    end
  end

  // record words
  logic [2:0]  bits_flipped;
  logic        corrected;
  logic [2:0]  count_used;
  logic [23:0] final_syndrome;
  logic [1:0]  message_word;
  logic [31:0] flip_mask;
  logic [31:0] length_mask;
  logic [31:0] message_out;
  logic [31:0] record_word;

  always_comb begin
    bits_flipped = 3'(format_flip);
    for (int i = 0; i < FLAGS; i++) begin
      bits_flipped += 3'(subset[i]);
    end
  end

  assign corrected = success && bits_flipped != '0;
  assign count_used = (uncertain && !long_used) ? short_count : flag_count;
  assign final_syndrome = success ? 24'h0 : (long_decided ? syndrome_long : syndrome_short);
  assign message_word = 2'(write_index - 3'd3);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      flip_mask[31 - b] = format_flip && message_word == 2'd0 && b == 0;
      for (int i = 0; i < FLAGS; i++) begin
        flip_mask[31 - b] |= subset[i] && candidate_position[i] == {message_word, 5'(b)};
      end
    end

    case (message_word)
      2'd0: length_mask = 32'hFFFF_FFFF;
      2'd1: length_mask = long_used ? 32'hFFFF_FFFF : 32'hFFFF_FF00;
      2'd2: length_mask = long_used ? 32'hFFFF_FFFF : 32'h0;
      default: length_mask = long_used ? 32'hFFFF_0000 : 32'h0;
    endcase
  end

  assign message_out = (words[message_word] ^ flip_mask) & length_mask;

  always_comb begin
    case (write_index)
      3'd0: record_word = {4'hA, words[5][31:30], words[5][29:26], long_used, success, corrected, bits_flipped, sequence_number};
      3'd1: record_word = words[4];
      3'd2: record_word = {words[3][15:0], count_used, 13'h0};
      3'd7: record_word = {8'(tests - 1'b1), final_syndrome};
      default: record_word = message_out;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write <= 1'b0;
      fifo_data <= '0;
      fifo_last <= 1'b0;
      sequence_number <= '0;
    end else begin
      fifo_write <= state == WORK_WRITE && !fifo_discard && (write_index != 3'd0 || fifo_space);
      fifo_data <= record_word;
      fifo_last <= write_index == 3'd7;
      if (fifo_write && fifo_last && !fifo_discard) begin
        sequence_number <= sequence_number + 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ev_ok <= 1'b0;
      ev_corrected <= 1'b0;
      ev_failed <= 1'b0;
      ev_fifo_wait <= 1'b0;
    end else begin
      ev_ok <= state == WORK_RESULT && success && !corrected;
      ev_corrected <= state == WORK_RESULT && corrected;
      ev_failed <= state == WORK_RESULT && !success;
      ev_fifo_wait <= state == WORK_WRITE && !fifo_discard && write_index == 3'd0 && !fifo_space;
    end
  end

endmodule
