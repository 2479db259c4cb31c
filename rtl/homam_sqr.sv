module homam_sqr
  import sqr_pkg::*;
#(
  parameter int SLOTS_PER_SECTOR = 6
) (
  input  logic        clk_core,
  input  logic        clk_ctl,
  input  logic        clk_adc,
  input  logic        clk_sys,
  input  logic        rst_core_n,
  input  logic        rst_ctl_n,
  input  logic        rst_adc_n,
  input  logic        rst_sys_n,

  input  logic [15:0] adc_mag0,
  input  logic [15:0] adc_mag1,
  input  logic [15:0] adc_mag2,
  input  logic [15:0] adc_mag3,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SLOTS = SECTORS * SLOTS_PER_SECTOR;
  localparam int SLOT_W = $clog2(SLOTS);

  // chains are stitched by the flow
  assign scan_out = '0;

  // clock roots
  logic core_clock;
  logic ctl_clock;
  logic adc_clock;
  logic sys_clock;

  sqr_clock_mux u_core_clock_mux (.functional_clock(clk_core), .scan_clock(scan_clk), .test_mode(test_mode), .clock(core_clock));
  sqr_clock_mux u_ctl_clock_mux (.functional_clock(clk_ctl), .scan_clock(scan_clk), .test_mode(test_mode), .clock(ctl_clock));
  sqr_clock_mux u_adc_clock_mux (.functional_clock(clk_adc), .scan_clock(scan_clk), .test_mode(test_mode), .clock(adc_clock));
  sqr_clock_mux u_sys_clock_mux (.functional_clock(clk_sys), .scan_clock(scan_clk), .test_mode(test_mode), .clock(sys_clock));

  // resets
  logic ctl_reset_n;
  logic ctl_core_reset_n;
  logic core_reset_n;
  logic core_adc_reset_n;
  logic core_sys_reset_n;
  logic adc_reset_n;
  logic adc_core_reset_n;
  logic sys_reset_n;

  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(0)) u_ctl_reset_sync (.clock(ctl_clock), .reset_in_n(rst_ctl_n), .test_mode(test_mode), .reset_out_n(ctl_reset_n));
  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(0)) u_ctl_core_reset_sync (.clock(ctl_clock), .reset_in_n(rst_core_n), .test_mode(test_mode), .reset_out_n(ctl_core_reset_n));

  // the core enters reset only after the control port is blocked
  sqr_reset_sync #(.STAGES(1), .ASYNC_ASSERT(0)) u_core_reset_sync (.clock(core_clock), .reset_in_n(ctl_core_reset_n), .test_mode(test_mode), .reset_out_n(core_reset_n));
  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(0)) u_core_adc_reset_sync (.clock(core_clock), .reset_in_n(rst_adc_n), .test_mode(test_mode), .reset_out_n(core_adc_reset_n));
  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(0)) u_core_sys_reset_sync (.clock(core_clock), .reset_in_n(rst_sys_n), .test_mode(test_mode), .reset_out_n(core_sys_reset_n));

  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(1)) u_adc_reset_sync (.clock(adc_clock), .reset_in_n(rst_adc_n), .test_mode(test_mode), .reset_out_n(adc_reset_n));
  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(1)) u_adc_core_reset_sync (.clock(adc_clock), .reset_in_n(rst_core_n), .test_mode(test_mode), .reset_out_n(adc_core_reset_n));
  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(1)) u_sys_reset_sync (.clock(sys_clock), .reset_in_n(rst_sys_n), .test_mode(test_mode), .reset_out_n(sys_reset_n));

  // control registers
  logic                          ctrl_enable;
  logic                          ctrl_deliver_failed;
  logic [7:0]                    det_ratio;
  logic [CHIP_ENERGY_W-1:0]      det_min;
  logic [3:0]                    flag_fraction;
  logic [3:0]                    dup_window;
  logic                          clear_counters;
  logic                          clear_sticky;
  logic                          clear_round;

  // status
  logic [EVENTS-1:0][31:0]       counters;
  logic [STICKIES-1:0]           sticky;
  logic [15:0]                   round_max;
  logic [SECTORS-1:0][15:0]      noise_floor;
  logic [BUFFER_W:0]             store_used;
  logic [FIFO_RECORD_W:0]        fifo_used;
  logic [EVENTS-1:0]             events;
  logic [1:0]                    shadow_count;
  logic [STICKIES-1:0]           sticky_set;
  logic                          round_done;
  logic [15:0]                   round_cycles;

  // samples
  logic [63:0]                   capture_data;
  logic                          capture_valid;
  logic                          sample_valid;
  logic [63:0]                   sample_data;
  logic [INDEX_W-1:0]            sample_index;

  // slot view
  logic [SLOTS-1:0]              slot_open;
  logic [SLOTS-1:0]              slot_shadow;
  logic [SLOTS-1:0][11:0]        slot_start;
  logic [SLOTS-1:0][15:0]        slot_amplitude;
  logic [SLOTS-1:0][15:0]        slot_tracked;
  logic [SLOTS-1:0][4:0]         slot_lag;
  logic [SLOTS-1:0][INDEX_W-1:0] correlator_start;
  logic [SLOTS-1:0][AMP_W-1:0]   correlator_amplitude;

  // detections
  logic [SECTORS-1:0]                det_valid;
  logic [SECTORS-1:0]                det_ready;
  logic [SECTORS-1:0][INDEX_W-1:0]   det_start;
  logic [SECTORS-1:0][AMP_W-1:0]     det_amplitude;
  logic [SECTORS-1:0]                det_suspect;

  // allocation
  logic                          alloc_valid;
  logic [SLOT_W-1:0]             alloc_slot;
  logic [15:0]                   alloc_amplitude;
  logic [4:0]                    alloc_lag;
  logic [10:0]                   alloc_grid;
  logic [2:0]                    alloc_phase;
  logic [SLOTS-1:0]              lag_update;
  logic [SLOTS_PER_SECTOR-1:0][4:0] lag_value;
  logic [SLOTS-1:0]              slot_shadow_role;
  logic [SLOTS-1:0]              slot_free;

  // ring buffers
  logic [SECTORS-1:0]                   ring_read_valid;
  logic [SECTORS-1:0][RING_INDEX_W-1:0] ring_read_start;
  logic [SECTORS-1:0]                   ring_window_valid;
  logic [SECTORS-1:0][4:0][SAMPLE_W-1:0] ring_window;

  // engine and slot table
  logic [SLOTS-1:0]                             slot_drain;
  logic [SLOTS-1:0][10:0]                       slot_grid;
  logic [SLOTS-1:0][2:0]                        slot_phase;
  logic [SLOTS-1:0][CHIP_W-1:0]                 slot_chip;
  logic [SLOTS-1:0]                             slot_uncertain;
  logic [SLOTS-1:0]                             slot_long;
  logic [SLOTS-1:0][31:0]                       slot_history;
  logic [SLOT_W-1:0]                            read_slot;
  logic [16:0]                                  read_residual;
  logic [15:0]                                  read_tracked;
  logic [1:0]                                   read_vote;
  logic                                         read_quiet;
  logic [SLOT_W-1:0]                            list_slot;
  logic                                         list_long;
  logic                                         list_uncertain;
  logic [CHIP_W-1:0]                            list_chip;
  logic [10:0]                                  list_grid;
  logic [2:0]                                   list_phase;
  logic [2:0]                                   list_flag_count;
  logic [FLAGS-1:0][POSITION_W-1:0]             list_flag_position;
  logic [FLAGS-1:0][5:0]                        list_flag_code;
  logic [EMPTY_W-1:0]                           list_empty_count;
  logic                                         writeback_valid;
  logic [SLOT_W-1:0]                            writeback_slot;
  logic [CHIP_W-1:0]                            writeback_chip;
  logic [15:0]                                  writeback_tracked;
  logic [1:0]                                   writeback_vote;
  logic                                         writeback_move;
  logic [10:0]                                  writeback_grid;
  logic [2:0]                                   writeback_phase;
  logic [16:0]                                  writeback_residual;
  logic                                         writeback_quiet;
  logic                                         writeback_long;
  logic                                         writeback_uncertain;
  logic [2:0]                                   writeback_flag_count;
  logic                                         writeback_shift;
  logic                                         writeback_bit;
  logic                                         writeback_insert;
  logic [FLAGS-1:0][POSITION_W-1:0]             writeback_flag_position;
  logic [FLAGS-1:0][5:0]                        writeback_flag_code;
  logic [EMPTY_W-1:0]                           writeback_empty_count;
  logic                                         writeback_freeze;
  logic [2:0]                                   writeback_short_count;
  logic [FLAGS-1:0][5:0]                        writeback_short_position;
  logic                                         writeback_drain;
  logic                                         writeback_release;

  // store copy
  logic [SLOTS-1:0]              release_pending;
  logic [SLOTS-1:0]              release_shadow;
  logic                          copy_start;
  logic                          copy_active;
  logic [SLOT_W-1:0]             copy_slot;
  logic [2:0]                    copy_word_index;
  logic [31:0]                   copy_word;
  logic                          copy_done;
  logic                          copy_drop;

  // corrector
  logic                          store_ready;
  logic                          store_read;
  logic [2:0]                    store_word_index;
  logic                          store_data_valid;
  logic [31:0]                   store_data;
  logic                          store_release;
  logic                          fifo_space;
  logic                          fifo_write;
  logic [31:0]                   fifo_data;
  logic                          fifo_discard;

  sqr_regs #(.SLOTS(SLOTS), .SLOTS_PER_SECTOR(SLOTS_PER_SECTOR)) u_regs (
    .clock(ctl_clock),
    .reset_n(ctl_reset_n),
    .core_reset_n(ctl_core_reset_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .ctrl_enable(ctrl_enable),
    .ctrl_deliver_failed(ctrl_deliver_failed),
    .det_ratio(det_ratio),
    .det_min(det_min),
    .flag_fraction(flag_fraction),
    .dup_window(dup_window),
    .clear_counters(clear_counters),
    .clear_sticky(clear_sticky),
    .clear_round(clear_round),
    .counters(counters),
    .sticky(sticky),
    .round_max(round_max),
    .timestamp(sample_index),
    .noise_floor(noise_floor),
    .slot_open(slot_open),
    .slot_shadow(slot_shadow),
    .store_used(store_used),
    .fifo_used(fifo_used)
  );

  sqr_stats u_stats (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .events(events),
    .shadow_count(shadow_count),
    .sticky_set(sticky_set),
    .round_done(round_done),
    .round_cycles(round_cycles),
    .clear_counters(clear_counters),
    .clear_sticky(clear_sticky),
    .clear_round(clear_round),
    .counters(counters),
    .sticky(sticky),
    .round_max(round_max)
  );

  sqr_adc_capture u_capture (
    .clock(adc_clock),
    .reset_n(adc_reset_n),
    .adc_mag0(adc_mag0),
    .adc_mag1(adc_mag1),
    .adc_mag2(adc_mag2),
    .adc_mag3(adc_mag3),
    .sample_valid(capture_valid),
    .sample_data(capture_data)
  );

  sqr_sample_cdc u_sample_cdc (
    .write_clock(adc_clock),
    .write_reset_n(adc_reset_n & adc_core_reset_n),
    .write_valid(capture_valid),
    .write_data(capture_data),
    .read_clock(core_clock),
    .read_reset_n(core_reset_n & core_adc_reset_n),
    .index_reset_n(core_reset_n),
    .read_valid(sample_valid),
    .read_data(sample_data),
    .sample_index(sample_index)
  );

  assign events[EV_SAMPLES] = sample_valid;
  assign events[EV_SHADOWS] = shadow_count != 2'd0;

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    localparam int FIRST = sector * SLOTS_PER_SECTOR;

    sqr_correlator #(.SLOTS(SLOTS_PER_SECTOR)) u_correlator (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .enable(ctrl_enable),
      .det_ratio(det_ratio),
      .det_min(det_min),
      .sample_valid(sample_valid),
      .sample(sample_data[sector*SAMPLE_W +: SAMPLE_W]),
      .sample_index(sample_index),
      .slot_open(slot_open[FIRST +: SLOTS_PER_SECTOR]),
      .slot_start(correlator_start[FIRST +: SLOTS_PER_SECTOR]),
      .slot_amplitude(correlator_amplitude[FIRST +: SLOTS_PER_SECTOR]),
      .slot_long(slot_long[FIRST +: SLOTS_PER_SECTOR]),
      .det_valid(det_valid[sector]),
      .det_ready(det_ready[sector]),
      .det_start(det_start[sector]),
      .det_amplitude(det_amplitude[sector]),
      .det_suspect(det_suspect[sector]),
      .noise_floor(noise_floor[sector])
    );

    sqr_ring_buffer u_ring (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .sample_valid(sample_valid),
      .sample(sample_data[sector*SAMPLE_W +: SAMPLE_W]),
      .sample_index(sample_index),
      .read_valid(ring_read_valid[sector]),
      .read_start(ring_read_start[sector]),
      .window_valid(ring_window_valid[sector]),
      .window(ring_window[sector])
    );
  end

  // the slots keep 12 start bits and are younger than 4,096 samples, so the rest follows from the time base
  for (genvar x = 0; x < SLOTS; x++) begin : g_slot_view
    assign correlator_start[x] = {20'(sample_index[31:12] - 20'(slot_start[x] > sample_index[11:0])), slot_start[x]};
    assign correlator_amplitude[x] = {slot_amplitude[x], 3'b000};
  end

  sqr_slot_allocator #(.SLOTS_PER_SECTOR(SLOTS_PER_SECTOR)) u_allocator (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .dup_window(dup_window),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_start(det_start),
    .det_amplitude(det_amplitude),
    .det_suspect(det_suspect),
    .slot_open(slot_open),
    .slot_drain(slot_drain),
    .slot_amplitude(slot_amplitude),
    .slot_lag(slot_lag),
    .slot_free(slot_free),
    .slot_start(slot_start),
    .slot_shadow_role(slot_shadow_role),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_amplitude(alloc_amplitude),
    .alloc_lag(alloc_lag),
    .alloc_grid(alloc_grid),
    .alloc_phase(alloc_phase),
    .lag_update(lag_update),
    .lag_value(lag_value),
    .ev_detection(events[EV_DETECTIONS]),
    .ev_duplicate(events[EV_DUPLICATES]),
    .ev_shadow(shadow_count),
    .ev_no_slot(events[EV_NO_SLOT]),
    .ev_lag_reject(events[EV_LAG_REJECTS])
  );

  sqr_slot_table #(.SLOTS_PER_SECTOR(SLOTS_PER_SECTOR)) u_slot_table (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .sample_index(sample_index),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_amplitude(alloc_amplitude),
    .alloc_lag(alloc_lag),
    .alloc_grid(alloc_grid),
    .alloc_phase(alloc_phase),
    .lag_update(lag_update),
    .lag_value(lag_value),
    .slot_start(slot_start),
    .slot_shadow_role(slot_shadow_role),
    .writeback_valid(writeback_valid),
    .writeback_slot(writeback_slot),
    .writeback_chip(writeback_chip),
    .writeback_tracked(writeback_tracked),
    .writeback_vote(writeback_vote),
    .writeback_move(writeback_move),
    .writeback_grid(writeback_grid),
    .writeback_phase(writeback_phase),
    .writeback_residual(writeback_residual),
    .writeback_quiet(writeback_quiet),
    .writeback_long(writeback_long),
    .writeback_uncertain(writeback_uncertain),
    .writeback_flag_count(writeback_flag_count),
    .writeback_shift(writeback_shift),
    .writeback_bit(writeback_bit),
    .writeback_insert(writeback_insert),
    .writeback_flag_position(writeback_flag_position),
    .writeback_flag_code(writeback_flag_code),
    .writeback_empty_count(writeback_empty_count),
    .writeback_freeze(writeback_freeze),
    .writeback_short_count(writeback_short_count),
    .writeback_short_position(writeback_short_position),
    .writeback_drain(writeback_drain),
    .writeback_release(writeback_release),
    .slot_open(slot_open),
    .slot_drain(slot_drain),
    .slot_shadow(slot_shadow),
    .slot_free(slot_free),
    .slot_amplitude(slot_amplitude),
    .slot_tracked(slot_tracked),
    .slot_lag(slot_lag),
    .slot_grid(slot_grid),
    .slot_phase(slot_phase),
    .slot_chip(slot_chip),
    .slot_uncertain(slot_uncertain),
    .slot_long(slot_long),
    .slot_history(slot_history),
    .read_slot(read_slot),
    .read_residual(read_residual),
    .read_tracked(read_tracked),
    .read_vote(read_vote),
    .read_quiet(read_quiet),
    .list_slot(list_slot),
    .list_long(list_long),
    .list_uncertain(list_uncertain),
    .list_chip(list_chip),
    .list_grid(list_grid),
    .list_phase(list_phase),
    .list_flag_count(list_flag_count),
    .list_flag_position(list_flag_position),
    .list_flag_code(list_flag_code),
    .list_empty_count(list_empty_count),
    .release_pending(release_pending),
    .copy_start(copy_start),
    .copy_slot(copy_slot),
    .copy_word_index(copy_word_index),
    .copy_word(copy_word),
    .copy_done(copy_done),
    .copy_drop(copy_drop)
  );

  sqr_bit_assigner #(.SLOTS_PER_SECTOR(SLOTS_PER_SECTOR)) u_bit_assigner (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .flag_fraction(flag_fraction),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .slot_open(slot_open),
    .slot_drain(slot_drain),
    .slot_tracked(slot_tracked),
    .slot_lag(slot_lag),
    .slot_grid(slot_grid),
    .slot_phase(slot_phase),
    .slot_chip(slot_chip),
    .slot_uncertain(slot_uncertain),
    .slot_history(slot_history),
    .read_slot(read_slot),
    .read_residual(read_residual),
    .read_tracked(read_tracked),
    .read_vote(read_vote),
    .read_quiet(read_quiet),
    .list_slot(list_slot),
    .list_long(list_long),
    .list_uncertain(list_uncertain),
    .list_chip(list_chip),
    .list_grid(list_grid),
    .list_phase(list_phase),
    .list_flag_count(list_flag_count),
    .list_flag_position(list_flag_position),
    .list_flag_code(list_flag_code),
    .list_empty_count(list_empty_count),
    .writeback_valid(writeback_valid),
    .writeback_slot(writeback_slot),
    .writeback_chip(writeback_chip),
    .writeback_tracked(writeback_tracked),
    .writeback_vote(writeback_vote),
    .writeback_move(writeback_move),
    .writeback_grid(writeback_grid),
    .writeback_phase(writeback_phase),
    .writeback_residual(writeback_residual),
    .writeback_quiet(writeback_quiet),
    .writeback_long(writeback_long),
    .writeback_uncertain(writeback_uncertain),
    .writeback_flag_count(writeback_flag_count),
    .writeback_shift(writeback_shift),
    .writeback_bit(writeback_bit),
    .writeback_insert(writeback_insert),
    .writeback_flag_position(writeback_flag_position),
    .writeback_flag_code(writeback_flag_code),
    .writeback_empty_count(writeback_empty_count),
    .writeback_freeze(writeback_freeze),
    .writeback_short_count(writeback_short_count),
    .writeback_short_position(writeback_short_position),
    .writeback_drain(writeback_drain),
    .writeback_release(writeback_release),
    .ring_read_valid(ring_read_valid),
    .ring_read_start(ring_read_start),
    .ring_window_valid(ring_window_valid),
    .ring_window(ring_window),
    .round_done(round_done),
    .round_cycles(round_cycles)
  );

  sqr_store #(.SLOTS(SLOTS)) u_store (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .release_pending(release_pending),
    .copy_start(copy_start),
    .copy_active(copy_active),
    .copy_slot(copy_slot),
    .copy_word_index(copy_word_index),
    .copy_word(copy_word),
    .copy_done(copy_done),
    .copy_drop(copy_drop),
    .store_ready(store_ready),
    .store_read(store_read),
    .store_word_index(store_word_index),
    .store_data_valid(store_data_valid),
    .store_data(store_data),
    .store_release(store_release),
    .store_used(store_used),
    .ev_released(events[EV_RELEASED]),
    .ev_store_drop(events[EV_STORE_DROPS])
  );

  sqr_corrector u_corrector (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .deliver_failed(ctrl_deliver_failed),
    .store_ready(store_ready),
    .store_read(store_read),
    .store_word_index(store_word_index),
    .store_data_valid(store_data_valid),
    .store_data(store_data),
    .store_release(store_release),
    .fifo_space(fifo_space),
    .fifo_discard(fifo_discard),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .ev_ok(events[EV_RECORDS_OK]),
    .ev_corrected(events[EV_RECORDS_CORRECTED]),
    .ev_failed(events[EV_RECORDS_FAILED]),
    .ev_fifo_wait(events[EV_FIFO_WAIT])
  );

  sqr_out_fifo u_out_fifo (
    .write_clock(core_clock),
    .write_reset_n(core_reset_n),
    .write_sys_reset_n(core_sys_reset_n),
    .write_valid(fifo_write),
    .write_data(fifo_data),
    .record_space(fifo_space),
    .discard(fifo_discard),
    .records_used(fifo_used),
    .read_clock(sys_clock),
    .read_reset_n(sys_reset_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast)
  );

  assign sticky_set[STICKY_STORE_FULL] = events[EV_STORE_DROPS];
  assign sticky_set[STICKY_FIFO_FULL] = events[EV_FIFO_WAIT];
  assign sticky_set[STICKY_NO_SLOT] = events[EV_NO_SLOT];
  assign sticky_set[STICKY_LAG_REJECT] = events[EV_LAG_REJECTS];

endmodule
