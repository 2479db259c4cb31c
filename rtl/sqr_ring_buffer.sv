module sqr_ring_buffer
  import sqr_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset_n,
  input  logic                               sample_valid,
  input  logic [SAMPLE_W-1:0]                sample,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INDEX_W-1:0]                 sample_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               read_valid,
  input  logic [RING_INDEX_W-1:0]            read_start,
  output logic                               window_valid,
  output logic [4:0][SAMPLE_W-1:0]           window
);

  logic [3:0][SAMPLE_W-1:0] packed_word;
  logic                     word_complete;
  logic                     write_pending;
  logic [RING_ADDR_W-1:0]   write_address;
  logic                     read_first;
  logic                     read_second;
  logic                     arrive_first;
  logic                     arrive_second;
  logic [RING_ADDR_W-1:0]   read_address;
  logic [1:0]               read_lane;
  logic                     port_read;
  logic                     port_write;
  logic [3:0][SAMPLE_W-1:0] read_data;
  logic [3:0][SAMPLE_W-1:0] capture;

  // packing
  assign word_complete = sample_valid & (sample_index[1:0] == 2'd3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packed_word <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
    end else begin
      if (sample_valid) begin
        packed_word[sample_index[1:0]] <= sample;
      end
      if (word_complete) begin
        write_pending <= 1'b1;
        write_address <= sample_index[RING_INDEX_W-1:2];
      end else if (port_write) begin
        write_pending <= 1'b0;
      end
    end
  end

  // read pair
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      arrive_first <= 1'b0;
      arrive_second <= 1'b0;
      window_valid <= 1'b0;
      read_address <= '0;
      read_lane <= '0;
    end else begin
      read_first <= read_valid;
      read_second <= read_first;
      arrive_first <= read_second;
      arrive_second <= arrive_first;
      window_valid <= arrive_second;
      if (read_valid) begin
        read_address <= read_start[RING_INDEX_W-1:2];
        read_lane <= read_start[1:0];
      end else if (read_first) begin
        read_address <= read_address + 1'b1;
      end
    end
  end

  // port schedule: reads first, a pending write in the next free cycle
  assign port_read = read_first | read_second;
  assign port_write = write_pending & ~port_read;

  sqr_sram_1p512x64 u_sram (
    .clock(clock),
    .enable(port_read | write_pending),
    .write(port_write),
    .address(port_read ? read_address : write_address),
    .write_data(packed_word),
    .read_data(read_data)
  );

  // ring_capture group: DOUT straight into D, loaded at every edge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  // window from lanes of the first word, then of the second
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (arrive_first && 3'(read_lane) + 3'(k) < 3'd4) begin
          window[k] <= capture[2'(read_lane + 2'(k))];
        end
        if (arrive_second && 3'(read_lane) + 3'(k) >= 3'd4) begin
          window[k] <= capture[2'(read_lane + 2'(k))];
        end
      end
    end
  end

endmodule
