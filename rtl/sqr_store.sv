module sqr_store
  import sqr_pkg::*;
#(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int COUNT_W = $clog2(SLOTS + 1)
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [SLOTS-1:0]  release_pending,
  output logic              copy_start,
  output logic              copy_active,
  output logic [SLOT_W-1:0] copy_slot,
  output logic [2:0]        copy_word_index,
  input  logic [31:0]       copy_word,
  output logic              copy_done,
  output logic              copy_drop,

  output logic              store_ready,
  input  logic              store_read,
  input  logic [2:0]        store_word_index,
  output logic              store_data_valid,
  output logic [31:0]       store_data,
  input  logic              store_release,
  output logic [BUFFER_W:0] store_used,

  output logic              ev_released,
  output logic              ev_store_drop
);

  // release queue
  logic [SLOTS-1:0]              queued;
  logic [SLOTS-1:0]              waiting;
  logic [SLOTS-1:0]              enqueue_mask;
  logic [SLOT_W-1:0]             enqueue_slot;
  logic                          enqueue;
  logic [SLOTS-1:0][SLOT_W-1:0]  queue;
  logic [SLOT_W-1:0]             queue_head;
  logic [SLOT_W-1:0]             queue_tail;
  logic [COUNT_W-1:0]            queue_count;
  logic                          take;
  logic                          fetch_active;

  assign waiting = release_pending & ~queued;

  always_comb begin
    enqueue_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (waiting[slot]) begin
        enqueue_slot = SLOT_W'(slot);
      end
    end
  end

  assign enqueue = |waiting;
  assign enqueue_mask = enqueue ? SLOTS'(1) << enqueue_slot : '0;
  assign take = !copy_start && !fetch_active && queue_count != '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queued <= '0;
    end else begin
      queued <= (queued & release_pending) | enqueue_mask;
    end
  end

  // every entry gate is also open in reset, so that a simulation that starts in reset clears the entries
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    logic              entry_clock;
    logic [SLOT_W-1:0] entry_slot;

    sqr_clock_gate u_gate (
      .clock(clock),
      .enable((enqueue && queue_tail == SLOT_W'(entry)) || !reset_n),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry_slot <= '0;
      end else begin
        entry_slot <= enqueue_slot;
      end
    end

    assign queue[entry] = entry_slot;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail == SLOT_W'(SLOTS - 1) ? '0 : queue_tail + 1'b1;
      end

      if (take) begin
        queue_head <= queue_head == SLOT_W'(SLOTS - 1) ? '0 : queue_head + 1'b1;
      end

      queue_count <= queue_count + COUNT_W'(enqueue) - COUNT_W'(take);
    end
  end

  // buffer ring
  logic [BUFFER_W:0] write_pointer;
  logic [BUFFER_W:0] filled_pointer;
  logic [BUFFER_W:0] read_pointer;
  logic [BUFFER_W:0] allocated;
  logic              full;

  assign allocated = write_pointer - read_pointer;
  assign full = allocated == (BUFFER_W + 1)'(STORE_BUFFERS);
  assign store_used = filled_pointer - read_pointer;
  assign store_ready = store_used != '0;

  // copy sequence
  // the slot is announced two cycles ahead of word 0, so the slot table can register the slot's fields before the word select
  logic [2:0]        fetch_index;
  logic [BUFFER_W:0] copy_pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_start <= 1'b0;
      fetch_active <= 1'b0;
      copy_slot <= '0;
      fetch_index <= '0;
      copy_done <= 1'b0;
      copy_drop <= 1'b0;
      write_pointer <= '0;
    end else begin
      copy_start <= 1'b0;
      copy_done <= 1'b0;
      copy_drop <= 1'b0;

      if (take) begin
        copy_slot <= queue[queue_head];
        copy_start <= !full;
        copy_drop <= full;
      end else if (copy_start) begin
        fetch_index <= '0;
        fetch_active <= 1'b1;
      end else if (fetch_active) begin
        fetch_index <= fetch_index + 1'b1;
        if (fetch_index == 3'd7) begin
          fetch_active <= 1'b0;
          copy_done <= 1'b1;
          write_pointer <= write_pointer + 1'b1;
        end
      end
    end
  end

  // word stage, one cycle behind the fetch
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_active <= 1'b0;
      copy_word_index <= '0;
      copy_pointer <= '0;
    end else begin
      copy_active <= fetch_active;
      copy_word_index <= fetch_index;
      copy_pointer <= write_pointer;
    end
  end

  assign ev_released = copy_done | copy_drop;
  assign ev_store_drop = copy_drop;

  // write register
  logic                write_enable;
  logic [BUFFER_W+2:0] write_address;
  logic [31:0]         write_data;

  // the eighth word reaches the SRAM two cycles after the write pointer moves, so the corrector sees the buffer from the filled pointer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      filled_pointer <= '0;
    end else begin
      write_enable <= copy_active;
      write_address <= {copy_pointer[BUFFER_W-1:0], copy_word_index};
      write_data <= copy_word;
      filled_pointer <= copy_pointer;
    end
  end

  // corrector reads
  logic [31:0] read_data;
  logic [31:0] capture;
  logic        read_issued;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
    end else if (store_release) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  sqr_sram_2p512x32 u_sram (
    .write_clock(clock),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_clock(clock),
    .read_enable(store_read),
    .read_address({read_pointer[BUFFER_W-1:0], store_word_index}),
    .read_data(read_data)
  );

  // store_capture group, no logic between the macro and these flops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      store_data_valid <= 1'b0;
    end else begin
      read_issued <= store_read;
      store_data_valid <= read_issued;
    end
  end

  assign store_data = capture;

endmodule
