module sqr_corrector
  import sqr_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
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

  // store reads
  logic        load_take;
  logic        fetching;
  logic [3:0]  fetch_count;
  logic        syndrome_busy;
  logic        syndrome_ready;
  logic        syndrome_start;
  logic [4:0]  syndrome_step;
  logic [4:0]  syndrome_step_next;

  assign syndrome_start = !syndrome_busy && !syndrome_ready && !fetching && store_ready;
  assign syndrome_step_next = syndrome_step + 1'b1;

  // the syndrome pass reads words 0 to 3 one every fourth cycle, and the fetch reads all eight from word 5 and releases the buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      store_read <= 1'b0;
      store_word_index <= '0;
      store_release <= 1'b0;
      fetching <= 1'b0;
      fetch_count <= '0;
    end else begin
      store_read <= 1'b0;
      store_release <= 1'b0;

      if (load_take) begin
        fetching <= 1'b1;
        fetch_count <= 4'd1;
        store_read <= 1'b1;
        store_word_index <= 3'd5;
      end else if (fetching) begin
        if (fetch_count == 4'd8) begin
          fetching <= 1'b0;
        end else begin
          fetch_count <= fetch_count + 1'b1;
          store_read <= 1'b1;
          store_word_index <= store_word_index + 1'b1;
          store_release <= fetch_count == 4'd7;
        end
      end else if (syndrome_start) begin
        store_read <= 1'b1;
        store_word_index <= 3'd0;
      end else if (syndrome_busy && syndrome_step_next[1:0] == 2'd0 && syndrome_step_next < 5'd16) begin
        store_read <= 1'b1;
        store_word_index <= 3'(syndrome_step_next >> 2);
      end
    end
  end

  // returned words
  logic             receiving;
  logic [2:0]       receive_word;
  logic [31:0]      crc_word;
  logic [7:0][31:0] words;

  // every gate is also open in reset, so that a simulation that starts in reset clears its registers
  logic in_reset;

  assign in_reset = !reset_n;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      receive_word <= '0;
    end else begin
      if (load_take) begin
        receiving <= 1'b1;
        receive_word <= 3'd5;
      end else if (store_data_valid && receiving) begin
        receive_word <= receive_word + 1'b1;
        if (receive_word == 3'd4) begin
          receiving <= 1'b0;
        end
      end
    end
  end

  // fetched words
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clock;
    logic [31:0] word;

    sqr_clock_gate u_gate (
      .clock(clock),
      .enable((!load_take && store_data_valid && receiving && receive_word == 3'(w)) || in_reset),
      .test_enable(scan_en),
      .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
      if (!reset_n) begin
        word <= '0;
      end else begin
        word <= store_data;
      end
    end

    assign words[w] = word;
  end

  // pass word
  logic crc_word_clock;

  sqr_clock_gate u_crc_word_gate (
    .clock(clock),
    .enable((store_data_valid && !receiving) || in_reset),
    .test_enable(scan_en),
    .gated_clock(crc_word_clock)
  );

  always_ff @(posedge crc_word_clock or negedge reset_n) begin
    if (!reset_n) begin
      crc_word <= '0;
    end else begin
      crc_word <= store_data;
    end
  end

  // both syndromes, a byte a cycle, from step 3
  logic [1:0]  crc_lane;
  logic [23:0] crc;
  logic [23:0] crc_next;
  logic [23:0] load_syndrome_short;
  logic [23:0] load_syndrome_long;

  assign crc_lane = 2'(syndrome_step + 5'd1);
  assign crc_next = crc_step(crc, crc_word[31 - 8 * crc_lane -: 8]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      syndrome_busy <= 1'b0;
      syndrome_ready <= 1'b0;
      syndrome_step <= '0;
      crc <= '0;
    end else begin
      if (syndrome_start) begin
        syndrome_busy <= 1'b1;
        syndrome_step <= '0;
        crc <= '0;
      end else if (syndrome_busy) begin
        syndrome_step <= syndrome_step_next;
        if (syndrome_step >= 5'd3) begin
          crc <= crc_next;
        end
        if (syndrome_step == 5'd16) begin
          syndrome_busy <= 1'b0;
          syndrome_ready <= 1'b1;
        end
      end

      if (load_take) begin
        syndrome_ready <= 1'b0;
      end
    end
  end

  // pass results
  logic short_clock;
  logic long_clock;

  sqr_clock_gate u_short_gate (
    .clock(clock),
    .enable((!syndrome_start && syndrome_busy && syndrome_step == 5'd9) || in_reset),
    .test_enable(scan_en),
    .gated_clock(short_clock)
  );

  sqr_clock_gate u_long_gate (
    .clock(clock),
    .enable((!syndrome_start && syndrome_busy && syndrome_step == 5'd16) || in_reset),
    .test_enable(scan_en),
    .gated_clock(long_clock)
  );

  always_ff @(posedge short_clock or negedge reset_n) begin
    if (!reset_n) begin
      load_syndrome_short <= '0;
    end else begin
      load_syndrome_short <= crc_next;
    end
  end

  always_ff @(posedge long_clock or negedge reset_n) begin
    if (!reset_n) begin
      load_syndrome_long <= '0;
    end else begin
      load_syndrome_long <= crc_next;
    end
  end

  // search stage
  typedef enum logic [2:0] {
    WORK_IDLE,
    WORK_FETCH,
    WORK_SCAN,
    WORK_SEARCH,
    WORK_ZERO,
    WORK_RESULT,
    WORK_WRITE
  } work_state_t;

  work_state_t             state;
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
  logic [FLAGS-1:1]        trial_select_upper;
  logic [FLAGS-1:0]        select_following;
  logic [5:0]              tests;
  logic                    success;
  logic                    long_used;
  logic [FLAGS-1:0]        subset;
  logic                    format_flip;
  logic                    blank;
  logic [31:0]             message_out;
  logic                    accepted;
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
  logic                             no_message;

  assign long_decided = words[5][25];
  assign uncertain = words[5][24];
  assign flag_count = words[5][23:21];
  assign short_count = words[6][17:15];
  assign positions = {words[6][24:18], words[6][31:25], words[5][6:0], words[5][13:7], words[5][20:14]};
  assign short_positions = {words[7][17:11], words[7][24:18], words[7][31:25], words[6][7:1], words[6][14:8]};
  assign no_message = words[6][0];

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
  assign select_following = trial_following & -trial_following;

  // bit 0 of the select equals bit 0 of the trial count, so it is not stored twice
  assign trial_select = {trial_select_upper, trial[0]};

  assign load_take = state != WORK_FETCH
                  && state != WORK_SCAN
                  && state != WORK_SEARCH
                  && state != WORK_ZERO
                  && state != WORK_RESULT
                  && state != WORK_WRITE
                  && syndrome_ready
                  && !fifo_discard;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WORK_IDLE;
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
      trial_select_upper <= '0;
      tests <= '0;
      success <= 1'b0;
      long_used <= 1'b0;
      subset <= '0;
      format_flip <= 1'b0;
      write_index <= '0;
      blank <= 1'b0;
    end else begin
      case (state)
        WORK_FETCH: begin
          if (fetch_count == 4'd4) begin
            long_now <= words[5][25];
            state <= WORK_SCAN;
          end
        end

        WORK_SCAN: begin
          if (scan_index == 3'(FLAGS)) begin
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
            trial_select_upper <= '0;
            state <= WORK_SEARCH;
          end
        end

        WORK_SEARCH: begin
          running <= trial_syndrome;
          tests <= tests + 1'b1;
          trial <= trial_following;
          trial_select_upper <= select_following[FLAGS-1:1];

          if (hit) begin
            success <= !no_message;
            long_used <= long_now;
            subset <= trial ^ (trial >> 1);
            format_flip <= flip_now;
            write_index <= 3'd3;
            blank <= 1'b1;
            state <= WORK_ZERO;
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

        // the all-zero word passes the CRC but is no message
        WORK_ZERO: begin
          write_index <= write_index + 1'b1;
          if (message_out != '0) begin
            blank <= 1'b0;
          end
          if (write_index == 3'd6 || (write_index == 3'd4 && !long_used)) begin
            state <= WORK_RESULT;
          end
        end

        WORK_RESULT: begin
          write_index <= '0;
          // a buffer of no message is dropped even when failed records are delivered
          if (!accepted && (!deliver_failed || no_message || blank)) begin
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
            second <= 1'b0;
            tests <= '0;
            scan_index <= '0;
            kept <= '0;
            lookup_write <= 1'b0;
            blank <= 1'b0;
            state <= WORK_FETCH;
          end
        end
      endcase
    end
  end

  // search syndromes
  logic take_clock;

  sqr_clock_gate u_take_gate (
    .clock(clock),
    .enable(load_take || in_reset),
    .test_enable(scan_en),
    .gated_clock(take_clock)
  );

  always_ff @(posedge take_clock or negedge reset_n) begin
    if (!reset_n) begin
      syndrome_short <= '0;
      syndrome_long <= '0;
    end else begin
      syndrome_short <= load_syndrome_short;
      syndrome_long <= load_syndrome_long;
    end
  end

  // position syndrome look-up, one a cycle behind the scan
  for (genvar i = 0; i < FLAGS; i++) begin : g_candidate
    logic        candidate_clock;
    logic [23:0] syndrome;

    sqr_clock_gate u_gate (
      .clock(clock),
      .enable((lookup_write && lookup_slot == 3'(i)) || in_reset),
      .test_enable(scan_en),
      .gated_clock(candidate_clock)
    );

    always_ff @(posedge candidate_clock or negedge reset_n) begin
      if (!reset_n) begin
        syndrome <= '0;
      end else begin
        syndrome <= position_syndrome(lookup_index);
      end
    end

    assign candidate_syndrome[i] = syndrome;
  end

  // record words
  logic [2:0]  bits_flipped;
  logic        corrected;
  logic [2:0]  count_used;
  logic [23:0] final_syndrome;
  logic [1:0]  message_word;
  logic [31:0] flip_mask;
  logic [31:0] length_mask;
  logic [31:0] record_word;

  always_comb begin
    bits_flipped = 3'(format_flip);
    for (int i = 0; i < FLAGS; i++) begin
      bits_flipped += 3'(subset[i]);
    end
  end

  assign corrected = success && bits_flipped != '0;
  assign accepted = success && !blank;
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
      ev_ok <= state == WORK_RESULT && accepted && !corrected;
      ev_corrected <= state == WORK_RESULT && accepted && corrected;
      ev_failed <= state == WORK_RESULT && !accepted;
      ev_fifo_wait <= state == WORK_WRITE && !fifo_discard && write_index == 3'd0 && !fifo_space;
    end
  end

endmodule
