module sqr_out_fifo
  import sqr_pkg::*;
(
  input  logic                   write_clock,
  input  logic                   write_reset_n,
  input  logic                   write_sys_reset_n,
  input  logic                   write_valid,
  input  logic [31:0]            write_data,
  output logic                   record_space,
  output logic                   discard,
  output logic [FIFO_RECORD_W:0] records_used,

  input  logic                   read_clock,
  input  logic                   read_reset_n,
  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast
);

  localparam int POINTER_W = FIFO_RECORD_W + 1;

  function automatic logic [POINTER_W-1:0] gray_to_binary(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side
  logic                 write_ready;
  logic                 word_reset_n;
  logic                 accept;
  logic [2:0]           word_position;
  logic [POINTER_W-1:0] write_record;
  logic [POINTER_W-1:0] write_record_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_seen;
  logic [POINTER_W-1:0] read_gray;

  always_ff @(posedge write_clock or negedge write_sys_reset_n) begin
    if (!write_sys_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= 1'b1;
    end
  end

  assign discard = !write_ready;
  assign accept = write_valid && write_ready;

  // a core reset returns only the word position to the record boundary
  assign word_reset_n = write_reset_n & write_sys_reset_n;

  always_ff @(posedge write_clock or negedge word_reset_n) begin
    if (!word_reset_n) begin
      word_position <= '0;
    end else if (accept) begin
      word_position <= word_position + 1'b1;
    end
  end

  assign write_record_next = write_record + 1'b1;

  always_ff @(posedge write_clock or negedge write_sys_reset_n) begin
    if (!write_sys_reset_n) begin
      write_record <= '0;
      write_gray <= '0;
    end else if (accept && word_position == 3'd7) begin
      write_record <= write_record_next;
      write_gray <= write_record_next ^ (write_record_next >> 1);
    end
  end

  sqr_sync #(.WIDTH(POINTER_W), .STAGES(2)) u_read_pointer_sync (
    .clock(write_clock),
    .reset_n(write_sys_reset_n),
    .data_in(read_gray),
    .data_out(read_gray_seen)
  );

  assign records_used = write_record - gray_to_binary(read_gray_seen);
  assign record_space = records_used < POINTER_W'(FIFO_RECORDS);

  // records
  logic                 issue;
  logic [POINTER_W-1:0] read_record;
  logic [2:0]           read_word;
  logic [31:0]          read_data;

  sqr_sram_2p256x32 u_sram (
    .write_clock(write_clock),
    .write_enable(accept),
    .write_address({write_record[FIFO_RECORD_W-1:0], word_position}),
    .write_data(write_data),
    .read_clock(read_clock),
    .read_enable(issue),
    .read_address({read_record[FIFO_RECORD_W-1:0], read_word}),
    .read_data(read_data)
  );

  // read side
  logic [POINTER_W-1:0] read_record_next;
  logic [POINTER_W-1:0] write_gray_seen;
  logic                 available;
  logic [2:0]           occupancy;
  logic                 pop;
  logic                 output_free;
  logic                 in_flight;
  logic                 in_flight_last;
  logic [31:0]          capture;
  logic                 capture_valid;
  logic                 capture_last;
  logic                 capture_to_output;
  logic                 capture_to_skid;
  logic [31:0]          skid;
  logic                 skid_valid;
  logic                 skid_last;

  sqr_sync #(.WIDTH(POINTER_W), .STAGES(2)) u_write_pointer_sync (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in(write_gray),
    .data_out(write_gray_seen)
  );

  assign available = read_record != gray_to_binary(write_gray_seen);
  assign pop = m_axis_tvalid && m_axis_tready;
  assign occupancy = 3'(in_flight) + 3'(capture_valid) + 3'(skid_valid) + 3'(m_axis_tvalid);
  // at most three words in flight or held, so a captured word always finds the output or the skid register free
  assign issue = available && occupancy <= 3'd2 + 3'(pop);
  assign read_record_next = read_record + 1'b1;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_record <= '0;
      read_gray <= '0;
      read_word <= '0;
    end else if (issue) begin
      read_word <= read_word + 1'b1;
      if (read_word == 3'd7) begin
        read_record <= read_record_next;
        read_gray <= read_record_next ^ (read_record_next >> 1);
      end
    end
  end

  // capture from B_DOUT, which holds the last word read
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign capture_to_output = capture_valid && output_free && !skid_valid;
  assign capture_to_skid = capture_valid && !capture_to_output && (!skid_valid || output_free);

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      in_flight <= 1'b0;
      in_flight_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      skid <= '0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      in_flight <= issue;
      in_flight_last <= read_word == 3'd7;

      if (in_flight) begin
        capture_valid <= 1'b1;
        capture_last <= in_flight_last;
      end else if (capture_to_output || capture_to_skid) begin
        capture_valid <= 1'b0;
      end

      if (capture_to_skid) begin
        skid <= capture;
        skid_valid <= 1'b1;
        skid_last <= capture_last;
      end else if (skid_valid && output_free) begin
        skid_valid <= 1'b0;
      end

      if (output_free) begin
        if (skid_valid) begin
          m_axis_tdata <= skid;
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= skid_last;
        end else if (capture_valid) begin
          m_axis_tdata <= capture;
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= capture_last;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
