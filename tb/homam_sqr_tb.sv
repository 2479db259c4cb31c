`timescale 1ns/1ps

module homam_sqr_tb;

  import sqr_model_pkg::*;

  localparam int MAX_SQUITTERS = 1024;
  localparam int BASE_LAG = 120;
  localparam int RELEASE_LAG = 383;
  localparam int DETECTION_SAMPLES = 59;
  localparam int FLOOR_SAMPLES = 320;
  localparam real CTL_PERIOD = 16.666;
  localparam real ADC_PERIOD = 100.0;
  localparam real SYS_PERIOD = 10.0;

  // run settings
  string test_name;
  int seed;
  real core_period;
  int noise_max;
  bit trace;
  real adc_phase;
  real sys_phase;
  longint watchdog_us;

  // ports
  logic        clk_core;
  logic        clk_ctl;
  logic        clk_adc;
  logic        clk_sys;
  logic        rst_core_n;
  logic        rst_ctl_n;
  logic        rst_adc_n;
  logic        rst_sys_n;
  logic [15:0] adc_mag [SECTORS];
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  homam_sqr dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .clk_adc(clk_adc),
    .clk_sys(clk_sys),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .rst_adc_n(rst_adc_n),
    .rst_sys_n(rst_sys_n),
    .adc_mag0(adc_mag[0]),
    .adc_mag1(adc_mag[1]),
    .adc_mag2(adc_mag[2]),
    .adc_mag3(adc_mag[3]),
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
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures

  int errors;
  int checks;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("%0.1f ns: check failed [%s]: %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected) begin
      fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen));
    end
  endfunction

  function automatic void expect_true(string what, bit condition);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endfunction

  // clocks

  longint core_cycles;
  longint ctl_cycles;
  longint sys_cycles;
  longint adc_edges;

  // clk_ctl toggles in the same step as the clk_core edge, so both domains
  // sample the values from before that edge, as the timed hardware does
  initial begin
    clk_core = 1'b0;
    clk_ctl = 1'b0;
    core_cycles = 0;
    ctl_cycles = 0;
    #(core_period);
    forever begin
      clk_core = 1'b1;
      clk_ctl = !clk_ctl;
      core_cycles++;
      if (clk_ctl) begin
        ctl_cycles++;
      end
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    clk_adc = 1'b0;
    adc_edges = 0;
    adc_stretch = 0.0;
    #(adc_phase);
    forever begin
      clk_adc = 1'b1;
      adc_edges++;
      #(ADC_PERIOD / 2.0);
      clk_adc = 1'b0;
      #(ADC_PERIOD / 2.0 + adc_stretch);
      adc_stretch = 0.0;
    end
  end

  initial begin
    clk_sys = 1'b0;
    sys_cycles = 0;
    #(sys_phase);
    forever begin
      clk_sys = 1'b1;
      sys_cycles++;
      #(SYS_PERIOD / 2.0);
      clk_sys = 1'b0;
      #(SYS_PERIOD / 2.0);
    end
  end

  assign scan_clk = 1'b0;
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // reset copies as the block samples them in clk_ctl

  logic [1:0] core_copy;
  logic [1:0] ctl_copy;
  logic       ctl_ok_previous;
  logic       judged;

  wire ctl_ok = core_copy[1] && ctl_copy[1];

  always @(posedge clk_ctl) begin
    core_copy <= {core_copy[0], rst_core_n};
    ctl_copy <= {ctl_copy[0], rst_ctl_n};
    ctl_ok_previous <= ctl_ok;
  end

  // control port rules

  logic       write_pending;
  logic       read_pending;
  logic       bvalid_last;
  logic       bready_last;
  logic [1:0] bresp_last;
  logic       rvalid_last;
  logic       rready_last;
  logic [31:0] rdata_last;
  logic [1:0] rresp_last;

  always @(posedge clk_ctl) begin
    if (judged) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("AXI4-Lite ready or valid unknown");
      end
      if ((s_axil_awready || s_axil_wready || s_axil_arready) && !(ctl_ok && ctl_ok_previous)) begin
        fail($sformatf("AXI4-Lite ready (aw %0d w %0d ar %0d) while the control or core reset blocks the port",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
      if (s_axil_awready != s_axil_wready) begin
        fail("write address and data not taken together");
      end
      if (ctl_copy[1] && bvalid_last && !bready_last && (!s_axil_bvalid || s_axil_bresp != bresp_last)) begin
        fail("write response changed before its handshake");
      end
      if (ctl_copy[1] && rvalid_last && !rready_last && (!s_axil_rvalid || s_axil_rdata != rdata_last || s_axil_rresp != rresp_last)) begin
        fail("read response changed before its handshake");
      end
      if (s_axil_bvalid && $isunknown(s_axil_bresp)) begin
        fail("bresp unknown");
      end
      if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})) begin
        fail("read data or rresp unknown");
      end
    end
    bvalid_last <= s_axil_bvalid;
    bready_last <= s_axil_bready;
    bresp_last <= s_axil_bresp;
    rvalid_last <= s_axil_rvalid;
    rready_last <= s_axil_rready;
    rdata_last <= s_axil_rdata;
    rresp_last <= s_axil_rresp;
  end

  // control port master

  bit         axil_quiet;
  int         read_latency;
  longint     read_accepted_set;
  int         write_latency;

  task automatic ctl_edge();
    @(posedge clk_ctl);
    #1;
  endtask

  task automatic ctl_cycles_wait(int count);
    repeat (count) begin
      ctl_edge();
    end
  endtask

  // one process a channel does the transfers, so that the tasks that
  // request them stay small where they are inlined
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  int          write_address_delay;
  int          write_data_delay;
  int          write_response_delay;
  logic [1:0]  write_response;
  bit          write_busy;
  logic [11:0] read_address;
  int          read_response_delay;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_busy;

  // valid raised in cycle 0; the handshake edge counts from 1
  initial begin
    int cycle;
    int held;
    bit address_done;
    bit data_done;
    bit response_done;

    write_busy = 1'b0;
    forever begin
      wait (write_busy);
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      held = 0;
      cycle = 0;
      s_axil_awaddr = write_address;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobes;
      while (!response_done) begin
        s_axil_awvalid = !address_done && cycle >= write_address_delay;
        s_axil_wvalid = !data_done && cycle >= write_data_delay;
        s_axil_bready = held >= write_response_delay;
        @(posedge clk_ctl);
        cycle++;
        if (s_axil_awvalid && s_axil_awready) begin
          address_done = 1'b1;
          write_latency = cycle - (write_address_delay > write_data_delay ? write_address_delay : write_data_delay);
        end
        if (s_axil_wvalid && s_axil_wready) begin
          data_done = 1'b1;
        end
        if (s_axil_bvalid) begin
          if (!(address_done && data_done)) begin
            fail("write response before the transfer was taken");
          end
          if (s_axil_bready) begin
            response_done = 1'b1;
            write_response = s_axil_bresp;
          end
          held++;
        end
        if (cycle > 4000) begin
          fail($sformatf("write to 0x%03h never completed", write_address));
          write_response = 2'bxx;
          response_done = 1'b1;
        end
        #1;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      write_busy = 1'b0;
    end
  end

  initial begin
    int cycle;
    int held;
    bit address_done;
    bit response_done;

    read_busy = 1'b0;
    forever begin
      wait (read_busy);
      address_done = 1'b0;
      response_done = 1'b0;
      held = 0;
      cycle = 0;
      s_axil_araddr = read_address;
      while (!response_done) begin
        s_axil_arvalid = !address_done;
        s_axil_rready = held >= read_response_delay;
        @(posedge clk_ctl);
        cycle++;
        if (s_axil_arvalid && s_axil_arready) begin
          address_done = 1'b1;
          read_latency = cycle;
          read_accepted_set = adc_edges;
        end
        if (s_axil_rvalid) begin
          if (!address_done) begin
            fail("read data before the address was taken");
          end
          if (s_axil_rready) begin
            response_done = 1'b1;
            read_data = s_axil_rdata;
            read_response = s_axil_rresp;
          end
          held++;
        end
        if (cycle > 4000) begin
          fail($sformatf("read of 0x%03h never completed", read_address));
          read_data = 'x;
          read_response = 2'bxx;
          response_done = 1'b1;
        end
        #1;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      read_busy = 1'b0;
    end
  end

  task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                  input int address_delay, input int data_delay, input int response_delay,
                                  output logic [1:0] response);
    wait (!write_busy);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_response_delay = response_delay;
    write_busy = 1'b1;
    wait (!write_busy);
    response = write_response;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response);
    axil_write_timed(address, data, strobes, 0, 0, 0, response);
    if (axil_quiet) begin
      expect_equal($sformatf("write to 0x%03h accepted at the second edge", address), write_latency, 2);
    end
  endtask

  task automatic axil_read_timed(input logic [11:0] address, input int response_delay,
                                 output logic [31:0] data, output logic [1:0] response);
    wait (!read_busy);
    read_address = address;
    read_response_delay = response_delay;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
    response = read_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_read_timed(address, 0, data, response);
    if (axil_quiet) begin
      expect_equal($sformatf("read of 0x%03h accepted at the second edge", address), read_latency, 2);
    end
  endtask

  function automatic logic [1:0] expected_read_response(logic [11:0] address);
    return access_of({address[11:2], 2'b00}) == UNMAPPED ? 2'b10 : 2'b00;
  endfunction

  function automatic logic [1:0] expected_write_response(logic [11:0] address);
    access_t access;

    access = access_of({address[11:2], 2'b00});
    return (access == READ_WRITE || access == WRITE_ONLY) ? 2'b00 : 2'b10;
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;

    axil_read(address, data, response);
    expect_equal($sformatf("rresp of 0x%03h", address), response, expected_read_response(address));
    if ((data & ~read_mask({address[11:2], 2'b00}, slots_per_sector)) != 0) begin
      fail($sformatf("0x%03h reads 0x%08h with unused bits set", address, data));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;

    axil_write(address, data, 4'hF, response);
    expect_equal($sformatf("bresp of 0x%03h", address), response, expected_write_response(address));
    if (response == 2'b00 && access_of(address) == READ_WRITE) begin
      control_model[address] = data & read_mask(address, slots_per_sector);
    end
  endtask

  function automatic logic [31:0] counter_value(int n);
    return counter_snapshot[n];
  endfunction

  logic [31:0] counter_snapshot [COUNTERS];
  logic [31:0] control_model [logic [11:0]];
  int slots_per_sector;

  task automatic read_counters();
    for (int n = 0; n < COUNTERS; n++) begin
      read_register(counter_address(n), counter_snapshot[n]);
    end
  endtask

  task automatic clear_statistics();
    write_register(CLEAR, 32'h7);
  endtask

  function automatic void reset_control_model();
    control_model.delete();
    control_model[CTRL] = reset_value(CTRL);
    control_model[DET_RATIO] = reset_value(DET_RATIO);
    control_model[DET_MIN] = reset_value(DET_MIN);
    control_model[FLAG_FRACTION] = reset_value(FLAG_FRACTION);
    control_model[DUP_WINDOW] = reset_value(DUP_WINDOW);
  endfunction

  // stream sink

  typedef enum int {SINK_READY, SINK_HOLD, SINK_RANDOM, SINK_PATTERN, SINK_COUNT} sink_mode_t;

  sink_mode_t sink_mode;
  int sink_percent;
  int sink_on;
  int sink_off;
  int sink_budget;
  int sink_phase;
  longint sink_handshakes;


  logic        tvalid_last;
  logic        tready_last;
  logic [31:0] tdata_last;
  logic        tlast_last;
  bit          sys_reset_seen;
  record_words_t packet;
  int          packet_words;
  int          partial_packets;

  always @(negedge rst_sys_n) begin
    sys_reset_seen = 1'b1;
    #0.1;
    if (judged && {m_axis_tvalid, m_axis_tlast, m_axis_tdata} !== '0) begin
      fail("stream output not cleared at the assertion of rst_sys_n");
    end
  end

  always @(posedge clk_sys) begin
    if (!rst_sys_n) begin
      sys_reset_seen = 1'b1;
    end
    if (judged) begin
      if ($isunknown({m_axis_tvalid})) begin
        fail("m_axis_tvalid unknown");
      end
      if (!rst_sys_n && {m_axis_tvalid, m_axis_tlast, m_axis_tdata} != '0) begin
        fail("stream output not cleared while rst_sys_n is asserted");
      end
      if (!sys_reset_seen && tvalid_last && !tready_last) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell without a handshake outside rst_sys_n");
        end else if (m_axis_tdata != tdata_last || m_axis_tlast != tlast_last) begin
          fail("m_axis_tdata or tlast changed while stalled");
        end
      end
      if (sys_reset_seen && packet_words != 0) begin
        partial_packets++;
        packet_words = 0;
      end
      if (m_axis_tvalid && m_axis_tready && rst_sys_n) begin
        sink_handshakes++;
        if (sink_mode == SINK_COUNT) begin
          sink_budget--;
        end
        if ($isunknown({m_axis_tdata, m_axis_tlast})) begin
          fail("stream word or tlast unknown at a handshake");
        end
        if (m_axis_tlast != (packet_words == RECORD_WORDS - 1)) begin
          fail($sformatf("tlast %0d on word %0d of a record", m_axis_tlast, packet_words));
        end
        packet[packet_words] = m_axis_tdata;
        packet_words++;
        if (m_axis_tlast || packet_words == RECORD_WORDS) begin
          packet_words = 0;
          take_record(packet);
        end
      end
    end
    sys_reset_seen = !rst_sys_n;
    tvalid_last <= m_axis_tvalid;
    tready_last <= m_axis_tready;
    tdata_last <= m_axis_tdata;
    tlast_last <= m_axis_tlast;

    // sink, after this edge's handshake has spent its budget
    case (sink_mode)
      SINK_READY: m_axis_tready <= 1'b1;
      SINK_HOLD: m_axis_tready <= 1'b0;
      SINK_RANDOM: m_axis_tready <= ($urandom_range(99) < sink_percent);
      SINK_PATTERN: begin
        m_axis_tready <= sink_phase < sink_on;
        sink_phase = (sink_phase + 1) % (sink_on + sink_off);
      end
      SINK_COUNT: m_axis_tready <= sink_budget > 0;
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // squitters

  int          squitters;
  longint      sq_start [MAX_SQUITTERS];
  real         sq_offset [MAX_SQUITTERS];
  real         sq_drift [MAX_SQUITTERS];
  real         sq_amplitude [MAX_SQUITTERS][SECTORS];
  message_t    sq_bits [MAX_SQUITTERS];
  int          sq_chips [MAX_SQUITTERS];
  real         sq_level [MAX_SQUITTERS][MAX_CHIPS];
  bit          sq_floored [MAX_SQUITTERS];
  int          active [$];

  // expectations
  int          ex_sector [MAX_SQUITTERS];
  bit          ex_must [MAX_SQUITTERS];
  int          ex_delivered [MAX_SQUITTERS];
  longint      ex_offset [MAX_SQUITTERS];
  int          ex_tolerance [MAX_SQUITTERS];
  int          ex_amplitude_low [MAX_SQUITTERS];
  int          ex_amplitude_high [MAX_SQUITTERS];
  bit          ex_predicted [MAX_SQUITTERS];
  outcome_t    ex_outcome [MAX_SQUITTERS];
  bit          ex_uncertain [MAX_SQUITTERS];
  int          ex_slot [MAX_SQUITTERS];
  longint      ex_arrival [MAX_SQUITTERS];
  bit          ex_time_known [MAX_SQUITTERS];
  int          ex_epoch [MAX_SQUITTERS];
  bit          ex_no_slot [MAX_SQUITTERS];
  bit          ex_may_fail [MAX_SQUITTERS];
  bit          ex_slot_start_known [MAX_SQUITTERS];
  longint      ex_slot_start [MAX_SQUITTERS];
  int          ex_slot_amplitude [MAX_SQUITTERS];

  function automatic real unit_sample(int id, longint index);
    real scale;
    real from;
    real to;
    real low;
    real high;
    real total;
    int first;

    scale = 1.0 + sq_drift[id];
    from = (real'(index - sq_start[id]) - sq_offset[id]) / scale;
    to = from + 1.0 / scale;
    if (to <= 0.0 || from >= real'(CHIP_SAMPLES * sq_chips[id])) begin
      return 0.0;
    end
    total = 0.0;
    first = int'($floor(from / CHIP_SAMPLES));
    for (int chip = first; chip <= first + 1; chip++) begin
      if (chip >= 0 && chip < sq_chips[id]) begin
        low = from > CHIP_SAMPLES * chip ? from : CHIP_SAMPLES * chip;
        high = to < CHIP_SAMPLES * (chip + 1) ? to : CHIP_SAMPLES * (chip + 1);
        if (high > low) begin
          total += sq_level[id][chip] * (high - low) * scale;
        end
      end
    end
    return total;
  endfunction

  // a message's part of a sample, floored to a whole value where its
  // levels are given in 1,024ths of a pulse or its pulses start between
  // samples
  function automatic real message_sample(int id, int sector, longint index);
    real value;

    value = sq_amplitude[id][sector] * unit_sample(id, index);
    return sq_floored[id] ? $floor(value) : value;
  endfunction

  // constant level of each sector, added to every sample
  int steady_level [SECTORS];

  // sample sets, launched after each clk_adc edge
  initial begin
    longint index;
    real value;

    for (int s = 0; s < SECTORS; s++) begin
      adc_mag[s] = '0;
      steady_level[s] = 0;
    end
    forever begin
      @(posedge clk_adc);
      index = adc_edges;
      #5;
      while (active.size() > 0 && sq_start[active[0]] + CHIP_SAMPLES * sq_chips[active[0]] * 2 + 10 < index) begin
        void'(active.pop_front());
      end
      for (int s = 0; s < SECTORS; s++) begin
        value = real'($urandom_range(noise_max) + steady_level[s]);
        foreach (active[k]) begin
          if (sq_amplitude[active[k]][s] > 0.0) begin
            value += message_sample(active[k], s, index);
          end
        end
        adc_mag[s] = value > 65535.0 ? 16'hFFFF : 16'(int'(value));
      end
    end
  end

  // time base: bench set n is set n + timebase_offset of the block
  longint timebase_offset;
  bit     timebase_known;
  int     timebase_epoch;
  int     last_release_epoch;
  bit     record_deliver_failed;

  // message with its first preamble sample on bench set start
  function automatic int add_squitter(longint start, real offset, real drift, message_t bits, int carrier,
                                      real amplitude [SECTORS]);
    int id;
    int length;

    id = squitters;
    squitters++;
    if (squitters >= MAX_SQUITTERS) begin
      $display("BENCH FAIL squitter table full");
      $finish;
    end
    length = length_of(bits);
    sq_start[id] = start;
    sq_offset[id] = offset;
    sq_drift[id] = drift;
    sq_bits[id] = bits;
    sq_chips[id] = PREAMBLE_CHIPS + 2 * length;
    for (int s = 0; s < SECTORS; s++) begin
      sq_amplitude[id][s] = amplitude[s];
    end
    for (int chip = 0; chip < MAX_CHIPS; chip++) begin
      sq_level[id][chip] = chip_on(bits, length, chip) ? 1.0 : 0.0;
    end
    sq_floored[id] = 1'b0;
    ex_sector[id] = carrier;
    ex_must[id] = carrier >= 0;
    ex_delivered[id] = 0;
    ex_offset[id] = timebase_offset;
    ex_time_known[id] = 1'b1;
    ex_epoch[id] = timebase_epoch;
    ex_tolerance[id] = (offset == 0.0 && drift == 0.0) ? 0 : 1;
    ex_predicted[id] = 1'b0;
    ex_uncertain[id] = 1'b0;
    ex_slot[id] = -1;
    ex_outcome[id].crc_ok = 1'b1;
    ex_outcome[id].no_message = 1'b0;
    ex_outcome[id].long_format = (length == LONG_BITS);
    ex_outcome[id].flips = 0;
    ex_outcome[id].bits = bits;
    ex_amplitude_low[id] = carrier >= 0 ? -2 : -1;
    ex_no_slot[id] = 1'b0;
    ex_may_fail[id] = 1'b0;
    ex_slot_start_known[id] = 1'b0;
    ex_slot_amplitude[id] = -1;
    active.push_back(id);
    if (trace) begin
      $display("%0.1f ns: squitter %0d, sector %0d, set %0d, %s, level %0.0f, bits %h", $realtime, id, carrier, start,
               length == LONG_BITS ? "DF17" : "DF11", carrier >= 0 ? amplitude[carrier] : 0.0, bits);
    end
    return id;
  endfunction

  // clean sample of a sector as the bench feeds it, before noise
  function automatic real clean_sample(int sector, longint index);
    real total;

    total = 0.0;
    for (int j = 0; j < squitters; j++) begin
      if (sq_amplitude[j][sector] > 0.0 && index >= sq_start[j] - 2
          && index <= sq_start[j] + CHIP_SAMPLES * sq_chips[j] + 2) begin
        total += message_sample(j, sector, index);
      end
    end
    return real'(int'(total));
  endfunction

  // the correlator's amplitude at released start first, from every message
  // of the sector and the slots it screens against; noise adds 0 to
  // noise_max a sample, and what the bench cannot know widens the range
  function automatic void set_amplitude_bounds(int id, int sector, longint first);
    real x [-6:62];
    real chip [-1:10];
    real edge_sum;
    real least;
    real widest;
    real noise;
    real pmin_low;
    real pmin_high;
    real estimate_low;
    real estimate_high;
    real held_low;
    real held_high;
    real level_low;
    real level_high;
    real low;
    real high;
    real limit;
    longint distance;
    longint span;
    bit overlap_certain;
    bit overlap_possible;
    bit aligned_certain;
    bit aligned_possible;
    bit relevant_certain;
    bit grid_certain;
    bit grid_possible;
    bit estimate_possible;
    bit estimate_certain;
    int pulses [4];

    pulses = '{0, 2, 7, 9};
    for (int i = -6; i <= 62; i++) begin
      x[i] = clean_sample(sector, first + i);
    end
    for (int k = -1; k <= 10; k++) begin
      chip[k] = x[5 * k] + x[5 * k + 1] + x[5 * k + 2] + x[5 * k + 3] + x[5 * k + 4];
    end
    least = 1.0e9;
    widest = -1.0e9;
    foreach (pulses[p]) begin
      least = chip[pulses[p]] < least ? chip[pulses[p]] : least;
      edge_sum = x[5 * pulses[p]] - x[5 * pulses[p] - 1] + x[5 * pulses[p] + 4] - x[5 * pulses[p] + 5];
      widest = edge_sum > widest ? edge_sum : widest;
    end
    noise = real'(noise_max);
    pmin_low = least;
    pmin_high = least + 5.0 * noise;
    estimate_low = $floor(5.0 * (widest - 2.0 * noise) / 2.0);
    estimate_high = $floor(5.0 * (widest + 2.0 * noise) / 2.0);
    estimate_low = estimate_low < 0.0 ? 0.0 : estimate_low;
    estimate_high = estimate_high < 0.0 ? 0.0 : estimate_high;

    // open slots of the sector: relevant from 64 samples before a slot's
    // start to 639 after, or 1,199 for a long one; a slot opened within a few
    // samples of the candidate's screening may or may not be seen
    overlap_certain = 1'b0;
    overlap_possible = 1'b0;
    aligned_certain = 1'b0;
    aligned_possible = 1'b0;
    held_low = 0.0;
    held_high = 0.0;
    for (int j = 0; j < squitters; j++) begin
      if (j == id || sq_amplitude[j][sector] <= 0.0 || ex_no_slot[j]) begin
        continue;
      end
      span = (length_of(sq_bits[j]) == LONG_BITS || ex_uncertain[j]) ? LONG_SAMPLES : SHORT_SAMPLES;
      if (ex_slot_start_known[j] && ex_sector[j] == sector) begin
        distance = first - ex_slot_start[j];
        grid_certain = distance % 5 == 0;
        grid_possible = grid_certain;
      end else begin
        distance = first - sq_start[j];
        grid_certain = distance % 5 == 0 && ex_tolerance[j] == 0;
        grid_possible = distance % 5 == 0 || (ex_tolerance[j] != 0 && (distance - 1) % 5 == 0);
      end
      if (distance < 3 || distance >= span + 1) begin
        continue;
      end
      relevant_certain = distance > 8 && distance < span - 1;
      overlap_possible = 1'b1;
      overlap_certain |= relevant_certain;
      aligned_possible |= grid_possible;
      aligned_certain |= relevant_certain && grid_certain;
      if (grid_possible) begin
        level_low = 0.0;
        level_high = 524287.0;
        if (ex_slot_amplitude[j] >= 0 && ex_sector[j] == sector) begin
          level_low = 8.0 * ex_slot_amplitude[j];
          level_high = level_low + 7.0;
        end
        limit = level_low - $floor(level_low / 4.0);
        if (pmin_high >= limit && level_high > held_high) begin
          held_high = level_high;
        end
        limit = level_high - $floor(level_high / 4.0);
        if (relevant_certain && grid_certain && pmin_low >= limit && level_low > held_low) begin
          held_low = level_low;
        end
      end
    end

    // P' = Pmin - H, or E off the grid of every relevant slot when 4E < 3P'
    estimate_possible = overlap_possible && !aligned_certain && 4.0 * estimate_low < 3.0 * (pmin_high - held_low);
    estimate_certain = overlap_certain && !aligned_possible && 4.0 * estimate_high < 3.0 * (pmin_low - held_high);
    low = 1.0e9;
    high = -1.0e9;
    if (!estimate_certain) begin
      low = pmin_low - held_high;
      high = pmin_high - held_low;
    end
    if (estimate_possible) begin
      low = estimate_low < low ? estimate_low : low;
      high = estimate_high > high ? estimate_high : high;
    end
    low = low < 0.0 ? 0.0 : low;
    ex_amplitude_low[id] = int'($floor(low / 8.0));
    ex_amplitude_high[id] = int'($floor(high / 8.0));
    if (ex_amplitude_high[id] > 65535) begin
      ex_amplitude_high[id] = 65535;
    end
    if (ex_amplitude_low[id] > 65535) begin
      ex_amplitude_low[id] = 65535;
    end
  endfunction

  // the first start from start on that is on the chip grid of no squitter
  // below id first in the sector whose slot the correlator still screens
  // it against, so that no earlier slot changes its detection or amplitude
  function automatic longint off_grid(longint start, int sector, int first);
    longint distance;
    bit clash;

    for (int nudge = 0; nudge < 5; nudge++) begin
      clash = 1'b0;
      for (int id = 0; id < first; id++) begin
        distance = start + nudge - sq_start[id];
        if (sq_amplitude[id][sector] > 0.0 && distance >= -64 && distance < 1200 && distance % 5 == 0) begin
          clash = 1'b1;
        end
      end
      if (!clash) begin
        return start + nudge;
      end
    end
    return start;
  endfunction

  function automatic void single_sector(int sector, real amplitude, output real amplitudes [SECTORS]);
    for (int s = 0; s < SECTORS; s++) begin
      amplitudes[s] = (s == sector) ? amplitude : 0.0;
    end
  endfunction

  function automatic int send(longint start, int sector, real amplitude, message_t bits);
    real amplitudes [SECTORS];

    single_sector(sector, amplitude, amplitudes);
    return add_squitter(start, 0.0, 0.0, bits, sector, amplitudes);
  endfunction

  // the corrector's outcome of the decided word; the all-zero word is no
  // message and leaves no record, whatever DELIVER_FAILED says
  function automatic void predict(int id, outcome_t outcome);
    ex_predicted[id] = 1'b1;
    ex_outcome[id] = outcome;
    if (outcome.no_message) begin
      ex_must[id] = 1'b0;
    end
  endfunction

  // low-confidence bits: the decided chip at 0.5 + delta / 2 of full
  // level and the other at 0.5 - delta / 2; deltas far enough apart that
  // the margin codes, and so the list order, follow them
  function automatic void make_doubtful(int id, int positions [$], real deltas [$], bit wrong [$]);
    int length;
    int list [$];
    int short_list [$];
    message_t decided;
    real delta;
    int order [$];
    bit format_flagged;

    length = length_of(sq_bits[id]);
    decided = sq_bits[id];
    format_flagged = 1'b0;
    foreach (positions[k]) begin
      delta = deltas[k];
      if (wrong[k]) begin
        decided[positions[k]] = !decided[positions[k]];
      end
      sq_level[id][PREAMBLE_CHIPS + 2 * positions[k]] = decided[positions[k]] ? 0.5 + delta / 2.0 : 0.5 - delta / 2.0;
      sq_level[id][PREAMBLE_CHIPS + 2 * positions[k] + 1] = decided[positions[k]] ? 0.5 - delta / 2.0 : 0.5 + delta / 2.0;
      format_flagged |= (positions[k] == 0);
    end

    // list in rising delta, an earlier bit first on a tie
    order = positions;
    for (int i = 0; i < order.size(); i++) begin
      for (int j = i + 1; j < order.size(); j++) begin
        if (deltas[j] < deltas[i] || (deltas[j] == deltas[i] && positions[j] < positions[i])) begin
          int swap_position;
          real swap_delta;
          bit swap_wrong;
          swap_position = positions[i];
          positions[i] = positions[j];
          positions[j] = swap_position;
          swap_delta = deltas[i];
          deltas[i] = deltas[j];
          deltas[j] = swap_delta;
          swap_wrong = wrong[i];
          wrong[i] = wrong[j];
          wrong[j] = swap_wrong;
        end
      end
    end
    list = positions;

    // a 56-bit message decided long runs on over noise, whose bits take the
    // whole flag list; a search over any of them fails
    if (format_flagged && length == SHORT_BITS && decided[0]) begin
      list = '{60, 70, 80, 90, 100};
      for (int i = SHORT_BITS; i < LONG_BITS; i++) begin
        decided[i] = 1'($urandom());
      end
    end
    while (list.size() > MAX_FLAGS) begin
      void'(list.pop_back());
    end
    foreach (positions[k]) begin
      if (positions[k] < SHORT_BITS && short_list.size() < MAX_FLAGS) begin
        short_list.push_back(positions[k]);
      end
    end

    ex_uncertain[id] = format_flagged;
    predict(id, correct(decided, format_flagged, list, short_list));
  endfunction

  // scoreboard

  int records_seen;
  int records_failed_seen;
  int failed_allowed_seen;
  longint record_times [$];
  int next_sequence;
  int last_sequence;
  bit sequence_known;
  bit core_reset_since_record;
  bit sys_reset_since_record;
  longint last_release_tick;
  bit release_order_known;

  function automatic longint release_tick(int id, longint timestamp);
    int chips;
    longint limit;

    chips = (length_of(sq_bits[id]) == LONG_BITS || ex_uncertain[id]) ? MAX_CHIPS : PREAMBLE_CHIPS + 2 * SHORT_BITS;
    limit = timestamp + CHIP_SAMPLES * chips + RELEASE_LAG;
    while (limit % CHIP_SAMPLES != CHIP_SAMPLES - 1) begin
      limit++;
    end
    return limit;
  endfunction

  function automatic void take_record(record_words_t words);
    record_t record;
    string fault;
    int id;
    longint expected_timestamp;
    longint tick;

    records_seen++;
    record = unpack_record(words);
    if (trace) begin
      $display("%0.1f ns: record %s", $realtime, describe(record));
    end
    fault = record_fault(words, slots_per_sector);
    if (fault != "") begin
      fail($sformatf("record breaks its format (%s): %s", fault, describe(record)));
    end

    // sequence numbers
    if (sequence_known && record.sequence_number != next_sequence) begin
      if (core_reset_since_record && record.sequence_number == 0) begin
        core_reset_since_record = 1'b0;
      end else if (core_reset_since_record && sys_reset_since_record && record.sequence_number < 16'h8000) begin
        core_reset_since_record = 1'b0;
      end else if (sys_reset_since_record && ((record.sequence_number - next_sequence) & 16'hFFFF) < 16'h8000) begin
        sys_reset_since_record = 1'b0;
      end else begin
        fail($sformatf("sequence number %0d where %0d was due", record.sequence_number, next_sequence));
      end
    end
    next_sequence = (record.sequence_number + 1) & 16'hFFFF;
    last_sequence = record.sequence_number;
    sequence_known = 1'b1;
    sys_reset_since_record = 1'b0;

    // the message it carries
    id = -1;
    for (int k = 0; k < squitters; k++) begin
      if (record.crc_ok && ex_outcome[k].crc_ok && ex_outcome[k].bits == record.bits) begin
        id = k;
      end
      if (!record.crc_ok && !ex_outcome[k].crc_ok && !ex_outcome[k].no_message && ex_sector[k] == record.sector
          && longint'(record.timestamp) == sq_start[k] + ex_offset[k]) begin
        id = k;
      end
    end

    // failures that the case allows, within a sample of their start
    for (int k = 0; k < squitters && id < 0; k++) begin
      if (!record.crc_ok && ex_may_fail[k] && !ex_outcome[k].no_message && ex_sector[k] == record.sector
          && longint'(record.timestamp) >= sq_start[k] + ex_offset[k] - 1
          && longint'(record.timestamp) <= sq_start[k] + ex_offset[k] + ex_tolerance[k] + 1) begin
        id = k;
      end
    end
    if (!record.crc_ok) begin
      records_failed_seen++;
      if (!record_deliver_failed) begin
        fail($sformatf("failed record delivered with DELIVER_FAILED clear: %s", describe(record)));
      end
    end
    if (part_scoring) begin
      part_records.push_back(record);
      return;
    end
    if (id < 0) begin
      for (int k = 0; k < squitters && id < 0; k++) begin
        if (ex_outcome[k].no_message && ex_sector[k] == record.sector
            && longint'(record.timestamp) == sq_start[k] + ex_offset[k]) begin
          id = k;
        end
      end
      if (id >= 0) begin
        fail($sformatf("record of message %0d, whose all-zero word is no message: %s", id, describe(record)));
      end else if (record.crc_ok) begin
        fail($sformatf("record of no message sent: %s", describe(record)));
      end else begin
        fail($sformatf("failed record that no case expects: %s", describe(record)));
      end
      return;
    end
    ex_delivered[id]++;
    ex_arrival[id] = core_cycles;
    if (ex_time_known[id]) begin
      ex_slot_start_known[id] = 1'b1;
      ex_slot_start[id] = longint'(record.timestamp) - ex_offset[id];
    end
    ex_slot_amplitude[id] = record.amplitude;
    if (ex_delivered[id] > 1) begin
      fail($sformatf("message %0d delivered %0d times: %s", id, ex_delivered[id], describe(record)));
    end
    if (ex_sector[id] < 0) begin
      fail($sformatf("message %0d (shadow or lost by design) delivered: %s", id, describe(record)));
      return;
    end

    expect_equal($sformatf("message %0d sector", id), record.sector, ex_sector[id]);
    if (!record.crc_ok && ex_outcome[id].crc_ok) begin
      failed_allowed_seen++;
      return;
    end
    expect_equal($sformatf("message %0d long", id), record.long_format, ex_outcome[id].long_format);
    expect_equal($sformatf("message %0d crc_ok", id), record.crc_ok, ex_outcome[id].crc_ok);
    expected_timestamp = sq_start[id] + ex_offset[id];
    if (ex_time_known[id]) begin
      checks++;
      if (longint'(record.timestamp) < expected_timestamp || longint'(record.timestamp) > expected_timestamp + ex_tolerance[id]) begin
        fail($sformatf("message %0d timestamp %0d, expected %0d (+%0d)", id, record.timestamp, expected_timestamp, ex_tolerance[id]));
      end
    end
    if (ex_amplitude_low[id] == -2 && ex_time_known[id]) begin
      set_amplitude_bounds(id, ex_sector[id], longint'(record.timestamp) - ex_offset[id]);
    end
    if (ex_amplitude_low[id] >= 0) begin
      checks++;
      if (record.amplitude < ex_amplitude_low[id] || record.amplitude > ex_amplitude_high[id]) begin
        fail($sformatf("message %0d (sector %0d, set %0d, level %0.0f) amplitude %0d outside %0d to %0d", id, ex_sector[id],
                       sq_start[id], sq_amplitude[id][ex_sector[id]], record.amplitude, ex_amplitude_low[id], ex_amplitude_high[id]));
      end
    end
    if (ex_slot[id] >= 0) begin
      expect_equal($sformatf("message %0d slot", id), record.slot, ex_slot[id]);
    end
    if (ex_predicted[id]) begin
      expect_equal($sformatf("message %0d flips", id), record.flips, ex_outcome[id].flips);
      expect_equal($sformatf("message %0d flag count", id), record.flags, ex_outcome[id].flags);
      expect_equal($sformatf("message %0d trials", id), record.trials, ex_outcome[id].trials);
      expect_equal($sformatf("message %0d corrected", id), record.corrected, ex_outcome[id].flips != 0);
      expect_equal($sformatf("message %0d syndrome", id), record.syndrome, ex_outcome[id].syndrome);
    end else if (ex_outcome[id].crc_ok && !record.corrected) begin
      expect_equal($sformatf("message %0d trials without a correction", id), record.trials, 0);
    end

    // release order follows the end of each message
    if (ex_time_known[id]) begin
      tick = release_tick(id, longint'(record.timestamp));
      if (release_order_known && last_release_epoch == ex_epoch[id] && tick < last_release_tick) begin
        fail($sformatf("message %0d (release at set %0d) left after a message released at set %0d", id, tick, last_release_tick));
      end
      last_release_tick = tick;
      last_release_epoch = ex_epoch[id];
      release_order_known = 1'b1;
    end
    record_times.push_back(core_cycles);
  endfunction

  // the stream is idle when a record is due
  function automatic longint due_set(int id);
    return sq_start[id] + CHIP_SAMPLES * MAX_CHIPS + RELEASE_LAG + 200;
  endfunction

  // messages that had to arrive by now
  task automatic expect_delivered(string what);
    int missing;

    missing = 0;
    for (int id = 0; id < squitters; id++) begin
      if (ex_must[id] && ex_delivered[id] == 0 && adc_edges > due_set(id)) begin
        missing++;
        if (missing <= 8) begin
          fail($sformatf("%s: message %0d (sector %0d, set %0d, %s) never delivered", what, id, ex_sector[id],
                         sq_start[id], length_of(sq_bits[id]) == LONG_BITS ? "DF17" : "DF11"));
        end
        ex_must[id] = 1'b0;
      end
    end
    if (missing > 8) begin
      fail($sformatf("%s: %0d messages missing in all", what, missing));
    end
  endtask

  // a reset may lose what is in flight
  function automatic void forgive_in_flight();
    for (int id = 0; id < squitters; id++) begin
      if (ex_delivered[id] == 0) begin
        ex_must[id] = 1'b0;
        ex_time_known[id] = 1'b0;
      end
    end
    release_order_known = 1'b0;
  endfunction

  // time

  task automatic wait_sets(int count);
    repeat (count) begin
      @(posedge clk_adc);
    end
  endtask

  task automatic wait_core(int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  function automatic longint next_set(int lead);
    return adc_edges + lead;
  endfunction

  // set m - 2 is the newest in the core from 42 ns after edge m to
  // 25 ns after edge m + 1, so TIMESTAMP is read with its accepting edge there
  task automatic calibrate();
    logic [31:0] timestamp;
    logic [31:0] again;
    longint edge_index;

    @(posedge clk_adc);
    edge_index = adc_edges;
    #44;
    ctl_edge();
    axil_read(TIMESTAMP, timestamp, again[1:0]);
    if (read_accepted_set != edge_index) begin
      fail("calibration read left its window");
    end
    timebase_offset = longint'(timestamp) - (edge_index - 2);
    timebase_known = 1'b1;
    timebase_epoch++;
  endtask

  // waits until no record is due and the stream is idle
  task automatic drain(int limit_us);
    longint deadline;
    bit due;

    deadline = longint'($realtime) + 1000 * limit_us;
    do begin
      wait_sets(20);
      due = 1'b0;
      for (int id = 0; id < squitters; id++) begin
        if (ex_must[id] && ex_delivered[id] == 0) begin
          due = 1'b1;
        end
      end
    end while (due && longint'($realtime) < deadline);
  endtask

  // resets

  task automatic assert_resets(bit core, bit ctl, bit adc, bit sys);
    if (core) rst_core_n = 1'b0;
    if (ctl) rst_ctl_n = 1'b0;
    if (adc) rst_adc_n = 1'b0;
    if (sys) rst_sys_n = 1'b0;
  endtask

  task automatic pulse_reset(bit core, bit ctl, bit adc, bit sys, real length_ns);
    ctl_edge();
    assert_resets(core, ctl, adc, sys);
    if (core) core_reset_since_record = 1'b1;
    if (sys) sys_reset_since_record = 1'b1;
    #(length_ns);
    ctl_edge();
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_sys_n = 1'b1;
    if (ctl) reset_control_model();
  endtask

  task automatic start_block();
    logic [31:0] value;

    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_sys_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    #500;
    ctl_edge();
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_sys_n = 1'b1;
    reset_control_model();
    ctl_cycles_wait(4);
    judged = 1'b1;
    axil_quiet = 1'b1;
    read_register(CONFIG, value);
    slots_per_sector = int'(value[7:0]);
    if (slots_per_sector < 6 || slots_per_sector > 10) begin
      fail($sformatf("CONFIG gives %0d slots a sector", slots_per_sector));
      slots_per_sector = 8;
    end
    expect_equal("CONFIG", value, config_value(slots_per_sector));
    wait_sets(4);
    calibrate();
  endtask

  task automatic finish();
    read_counters();
    $display("counters: samples %0d detections %0d duplicates %0d shadows %0d no_slot %0d lag_rejects %0d released %0d store_drops %0d ok %0d corrected %0d failed %0d fifo_wait %0d",
             counter_snapshot[0], counter_snapshot[1], counter_snapshot[2], counter_snapshot[3], counter_snapshot[4],
             counter_snapshot[5], counter_snapshot[6], counter_snapshot[7], counter_snapshot[8], counter_snapshot[9],
             counter_snapshot[10], counter_snapshot[11]);
    $display("%0.0f us simulated, %0d failed records allowed", $realtime / 1000.0, failed_allowed_seen);
    if (errors == 0) begin
      $display("%0d checks, %0d records", checks, records_seen);
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d checks failed, %0d records", errors, checks, records_seen);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // shared tasks of the cases

  real adc_stretch;

  function automatic int sector_slots(logic [31:0] value, int sector);
    int count;

    count = 0;
    for (int i = 0; i < slots_per_sector; i++) begin
      if (sector * slots_per_sector + i < 32 && value[sector * slots_per_sector + i]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic read_status(output int store_used, output int fifo_used);
    logic [31:0] value;

    read_register(STATUS, value);
    store_used = int'(value[6:0]);
    fifo_used = int'(value[21:16]);
  endtask

  task automatic wait_stored(int buffers, int records, int limit_us);
    int store_used;
    int fifo_used;
    longint deadline;

    deadline = longint'($realtime) + 1000 * limit_us;
    do begin
      wait_sets(10);
      read_status(store_used, fifo_used);
    end while ((store_used < buffers || fifo_used < records) && longint'($realtime) < deadline);
    if (store_used < buffers || fifo_used < records) begin
      fail($sformatf("store holds %0d and FIFO %0d, %0d and %0d awaited", store_used, fifo_used, buffers, records));
    end
  endtask

  // TIMESTAMP and another register, both accepted between two arrivals: a
  // set arrives 25.0 to 41.7 ns after an edge and is counted a cycle later,
  // so the reads are accepted 51 to 68 ns and 101 to 118 ns after the edge
  task automatic quiet_pair(input logic [11:0] address, output logic [31:0] timestamp, output logic [31:0] value);
    @(posedge clk_adc);
    #18;
    ctl_edge();
    read_register(TIMESTAMP, timestamp);
    read_register(address, value);
  endtask

  task automatic set_control(logic [31:0] value);
    write_register(CTRL, value);
    record_deliver_failed = value[1];
  endtask

  // a bit decided wrong with a full margin, so it is not flagged
  function automatic void make_wrong(int id, int position);
    message_t decided;
    int none [$];

    decided = sq_bits[id];
    decided[position] = !decided[position];
    sq_level[id][PREAMBLE_CHIPS + 2 * position] = decided[position] ? 1.0 : 0.0;
    sq_level[id][PREAMBLE_CHIPS + 2 * position + 1] = decided[position] ? 0.0 : 1.0;
    predict(id, correct(decided, 1'b0, none, none));
  endfunction

  function automatic message_t random_df11();
    return random_message(1'b0);
  endfunction

  function automatic message_t random_df17();
    return random_message(1'b1);
  endfunction

  // five doubtful bits with the widest margin decided wrong, which the
  // search reaches last (test 31)
  function automatic void make_five_doubtful(int id);
    int positions [$];
    real deltas [$];
    bit wrong [$];
    int length;
    int position;

    length = length_of(sq_bits[id]);
    deltas = '{0.02, 0.05, 0.08, 0.11, 0.14};
    wrong = '{0, 0, 0, 0, 1};
    while (positions.size() < 5) begin
      position = 1 + $urandom_range(length - 2);
      if (!(position inside {positions})) begin
        positions.push_back(position);
      end
    end
    make_doubtful(id, positions, deltas, wrong);
  endfunction

  // background traffic for the reset cases
  bit traffic_on;
  int traffic_sent;

  initial begin
    longint start;
    int sector;

    traffic_on = 1'b0;
    traffic_sent = 0;
    sector = 0;
    forever begin
      wait (traffic_on);
      start = next_set(4);
      if (timebase_known) begin
        void'(send(start, sector, 1500.0 + 100.0 * sector, random_df11()));
        traffic_sent++;
      end
      sector = (sector + 1) % SECTORS;
      wait_sets(166);
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_sets(SHORT_SAMPLES + RELEASE_LAG + 80);
  endtask

  // registers and counters

  task automatic case_registers();
    logic [31:0] value;
    logic [31:0] timestamp;
    logic [31:0] samples;
    logic [31:0] after;
    logic [1:0] response;
    logic [11:0] rw [5];
    logic [11:0] read_only [8];
    logic [11:0] unmapped [10];
    int id;
    int difference;
    int raised;
    longint start;
    logic [31:0] old_ratio;
    int echo;
    int weak_starts [SECTORS];
    real amplitudes [SECTORS];

    rw = '{CTRL, DET_RATIO, DET_MIN, FLAG_FRACTION, DUP_WINDOW};

    // every set counted once since the core reset
    quiet_pair(counter_address(SAMPLES), timestamp, samples);
    expect_equal("SAMPLES against TIMESTAMP + 1 after reset", samples, timestamp + 1);

    // reset values
    read_register(ID, value);
    expect_equal("ID", value, ID_VALUE);
    foreach (rw[k]) begin
      read_register(rw[k], value);
      expect_equal($sformatf("reset value of 0x%03h", rw[k]), value, reset_value(rw[k]));
    end
    read_register(CLEAR, value);
    expect_equal("CLEAR reads zero", value, 0);
    read_register(STICKY, value);
    expect_equal("STICKY after reset", value, 0);
    read_register(STATUS, value);
    expect_equal("STATUS after reset", value, 0);
    read_register(SLOT_OPEN, value);
    expect_equal("SLOT_OPEN after reset", value, 0);
    read_register(SLOT_SHADOW, value);
    expect_equal("SLOT_SHADOW after reset", value, 0);
    for (int n = 1; n < COUNTERS; n++) begin
      read_register(counter_address(n), value);
      expect_equal($sformatf("COUNT[%0d] after reset", n), value, 0);
    end
    read_register(ROUND_MAX, value);
    expect_equal("ROUND_MAX", value, 12 + SECTORS * slots_per_sector);
    for (int s = 0; s < SECTORS; s++) begin
      read_register(NOISE_BASE + 12'(4 * s), value);
    end

    // read-write registers and byte strobes
    foreach (rw[k]) begin
      axil_write(rw[k], 32'hFFFF_FFFF, 4'hF, response);
      expect_equal("bresp of a read-write register", response, 2'b00);
      read_register(rw[k], value);
      expect_equal($sformatf("0x%03h after writing ones", rw[k]), value, read_mask(rw[k], slots_per_sector));
      axil_write(rw[k], 32'h0000_0000, 4'b0101, response);
      read_register(rw[k], value);
      expect_equal($sformatf("0x%03h after strobes 0101", rw[k]), value,
                   apply_strobes(32'hFFFF_FFFF, 32'h0, 4'b0101) & read_mask(rw[k], slots_per_sector));
      axil_write(rw[k], 32'h0000_0000, 4'b1010, response);
      read_register(rw[k], value);
      expect_equal($sformatf("0x%03h after strobes 1010", rw[k]), value, 0);
      axil_write(rw[k], reset_value(rw[k]), 4'h0, response);
      read_register(rw[k], value);
      expect_equal($sformatf("0x%03h after no strobe", rw[k]), value, 0);
      write_register(rw[k], reset_value(rw[k]));
    end

    // read-only registers refuse writes
    read_only = '{ID, CONFIG, STATUS, SLOT_OPEN, STICKY, ROUND_MAX, TIMESTAMP, counter_address(RELEASED)};
    foreach (read_only[k]) begin
      read_register(read_only[k], value);
      axil_write(read_only[k], ~value, 4'hF, response);
      expect_equal($sformatf("bresp of a write to read-only 0x%03h", read_only[k]), response, 2'b10);
      if (read_only[k] != TIMESTAMP && read_only[k] != ROUND_MAX) begin
        read_register(read_only[k], after);
        expect_equal($sformatf("0x%03h after a refused write", read_only[k]), after, value);
      end
    end

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h070, 12'h07C, 12'h08C, 12'h0A0, 12'h400, 12'hFFC};
    foreach (unmapped[k]) begin
      axil_read(unmapped[k], value, response);
      expect_equal($sformatf("rresp of unmapped 0x%03h", unmapped[k]), response, 2'b10);
      expect_equal($sformatf("read of unmapped 0x%03h", unmapped[k]), value, 0);
      axil_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, response);
      expect_equal($sformatf("bresp of unmapped 0x%03h", unmapped[k]), response, 2'b10);
    end
    foreach (rw[k]) begin
      read_register(rw[k], value);
      expect_equal($sformatf("0x%03h after writes elsewhere", rw[k]), value, reset_value(rw[k]));
    end

    // low address bits are ignored
    axil_write(DET_RATIO | 12'h3, 32'd21, 4'hF, response);
    expect_equal("bresp with address bits [1:0] set", response, 2'b00);
    axil_read(DET_RATIO | 12'h2, value, response);
    expect_equal("read with address bits [1:0] set", value, 21);
    write_register(DET_RATIO, reset_value(DET_RATIO));

    // address before data, data before address, held responses
    axil_quiet = 1'b0;
    axil_write_timed(DET_MIN, 32'd500, 4'hF, 0, 3, 0, response);
    expect_equal("write with data 3 cycles late: latency", write_latency, 2);
    axil_write_timed(DET_MIN, 32'd600, 4'hF, 4, 0, 0, response);
    expect_equal("write with address 4 cycles late: latency", write_latency, 2);
    axil_write_timed(DET_MIN, 32'd700, 4'hF, 0, 0, 5, response);
    expect_equal("bresp held 5 cycles", response, 2'b00);
    axil_read_timed(DET_MIN, 4, value, response);
    expect_equal("read held 4 cycles", value, 700);
    axil_read_timed(12'h018, 3, value, response);
    expect_equal("SLVERR held 3 cycles", response, 2'b10);
    axil_quiet = 1'b1;
    write_register(DET_MIN, reset_value(DET_MIN));

    // a write and a read of one register accepted together
    read_register(DET_RATIO, old_ratio);
    fork
      axil_write(DET_RATIO, 32'd77, 4'hF, response);
      axil_read(DET_RATIO, value, response);
    join
    expect_equal("read accepted with a write returns the old value", value, old_ratio);
    read_register(DET_RATIO, value);
    expect_equal("value after the write", value, 77);
    write_register(DET_RATIO, reset_value(DET_RATIO));

    // a second write waits for the first response
    ctl_edge();
    s_axil_awaddr = DUP_WINDOW;
    s_axil_wdata = 32'd5;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    raised = 0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(posedge clk_ctl);
      if (s_axil_awvalid && s_axil_awready) begin
        raised++;
        #1;
        s_axil_wdata = 32'd6;
        if (raised == 2) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end else begin
        #1;
      end
    end
    expect_equal("writes taken while the first response waits", raised, 1);
    s_axil_bready = 1'b1;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(posedge clk_ctl);
      if (s_axil_awvalid && s_axil_awready) begin
        raised++;
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end else begin
        #1;
      end
    end
    s_axil_bready = 1'b0;
    expect_equal("writes taken once the response left", raised, 2);
    control_model[DUP_WINDOW] = 6;
    read_register(DUP_WINDOW, value);
    expect_equal("second write", value, 6);
    write_register(DUP_WINDOW, reset_value(DUP_WINDOW));

    // a clear meeting a sample set, in either clk_core cycle of a clk_ctl period
    difference = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 0; step < 6; step++) begin
        logic [31:0] at_clear;
        logic [31:0] latest;
        int delta;

        @(posedge clk_adc);
        ctl_cycles_wait(step);
        fork
          axil_write(CLEAR, 32'h1, 4'h1, response);
          begin
            ctl_edge();
            axil_read(TIMESTAMP, at_clear, response);
          end
        join
        quiet_pair(counter_address(SAMPLES), latest, samples);
        delta = int'(samples) - int'(latest - at_clear);
        checks++;
        if (delta != 0 && delta != 1) begin
          fail($sformatf("clear at step %0d parity %0d: SAMPLES %0d after a clear at set %0d, newest %0d", step, parity,
                         samples, at_clear, latest));
        end
        difference += delta;
      end
      adc_stretch = core_period;
    end
    checks++;
    if (difference > 2) begin
      fail($sformatf("%0d of 12 clears counted a set twice", difference));
    end

    // detection off
    clear_statistics();
    set_control(32'h0);
    id = send(next_set(10), 1, 1500.0, random_df11());
    ex_must[id] = 1'b0;
    ex_sector[id] = -1;
    ex_no_slot[id] = 1'b1;
    wait_sets(SHORT_SAMPLES + DETECTION_SAMPLES + 20);
    read_counters();
    expect_equal("DETECTIONS with ENABLE clear", counter_value(DETECTIONS), 0);

    // failed records dropped, then delivered once DELIVER_FAILED is set
    set_control(32'h1);
    write_register(DUP_WINDOW, 32'd12);
    start = next_set(10);
    id = send(start, 0, 1500.0, random_df11());
    make_wrong(id, 30);
    ex_must[id] = 1'b0;
    void'(send(start + 20, 1, 1500.0, random_df11()));
    id = send(start + 40, 2, 1500.0, random_df17());
    make_wrong(id, 40);
    id = send(start + 300, 3, 1500.0, random_df11());
    make_wrong(id, 9);

    // a search that ends on its fifth candidate
    id = send(start + 720, 0, 2000.0, random_df11());
    make_five_doubtful(id);

    // a preamble echo within DUP_WINDOW is dropped as a duplicate; it
    // carries no data, which would be unscreened without a slot
    id = send(start + 700, 1, 3000.0, random_df11());
    single_sector(1, 1050.0, amplitudes);
    echo = add_squitter(start + 710, 0.0, 0.0, sq_bits[id], -1, amplitudes);
    sq_chips[echo] = PREAMBLE_CHIPS;
    ex_no_slot[echo] = 1'b1;
    ex_outcome[echo].crc_ok = 1'b0;

    // pulse chips just below det_min in every sector
    weak_starts = '{1420, 1400, 1300, 1000};
    for (int s = 0; s < SECTORS; s++) begin
      id = send(start + weak_starts[s], s, 0.75 * reset_value(DET_MIN) / CHIP_SAMPLES, random_df11());
      ex_must[id] = 1'b0;
      ex_sector[id] = -1;
      ex_no_slot[id] = 1'b1;
    end
    wait_sets(SHORT_SAMPLES + RELEASE_LAG + 150);
    set_control(32'h3);
    drain(200);
    set_control(32'h1);
    write_register(DUP_WINDOW, reset_value(DUP_WINDOW));
    read_counters();
    expect_equal("RECORDS_FAILED", counter_value(RECORDS_FAILED), 3);
    expect_equal("RECORDS_OK", counter_value(RECORDS_OK), 2);
    expect_equal("RECORDS_CORRECTED", counter_value(RECORDS_CORRECTED), 1);
    expect_equal("RELEASED", counter_value(RELEASED), 6);
    expect_equal("DUPLICATES", counter_value(DUPLICATES), 1);
    expect_equal("DETECTIONS", counter_value(DETECTIONS) - counter_value(DUPLICATES), 6);
    expect_equal("failed records delivered", records_failed_seen, 2);

    zero_word();

    // a pulse in quiet chip 4 fails the quiet test, just above det_min and
    // well above it, once the squitters below det_min have ended
    wait_sets(LONG_SAMPLES);
    clear_statistics();
    start = next_set(10);
    for (int s = 0; s < SECTORS; s++) begin
      quiet_chip_preamble(start + 30 * s, s, 150.0);
      quiet_chip_preamble(start + 400 + 30 * s, s, 1500.0);
    end
    wait_sets(400 + 30 * SECTORS + DETECTION_SAMPLES + 100);
    read_counters();
    expect_equal("DETECTIONS of preambles with a pulse in quiet chip 4", counter_value(DETECTIONS), 0);

    slot_limits();
    floor_levels();
  endtask

  // two squitters of the all-zero word, one with bit 20 flagged and decided
  // wrong; the CRC passes, but neither is a message, so with DELIVER_FAILED
  // set both must leave no record and count as failed, as the model says
  task automatic zero_word();
    int zero [2];
    int positions [$];
    real deltas [$];
    bit wrong [$];
    int ok;
    int corrected;
    int failed;
    int seen;
    longint start;

    clear_statistics();
    set_control(32'h3);
    seen = records_seen;
    start = next_set(10);
    zero[0] = send(start, 0, 1500.0, '0);
    expect_unflagged(zero[0]);
    zero[1] = send(start + 40, 2, 1500.0, '0);
    positions = '{20};
    deltas = '{0.06};
    wrong = '{1};
    make_doubtful(zero[1], positions, deltas, wrong);

    ok = 0;
    corrected = 0;
    failed = 0;
    foreach (zero[k]) begin
      expect_true($sformatf("model: the all-zero word of message %0d is no message", zero[k]),
                  ex_outcome[zero[k]].no_message && !ex_outcome[zero[k]].crc_ok);
      if (!ex_outcome[zero[k]].crc_ok) begin
        failed++;
      end else if (ex_outcome[zero[k]].flips == 0) begin
        ok++;
      end else begin
        corrected++;
      end
    end

    wait_sets(40 + SHORT_SAMPLES + RELEASE_LAG + 150);
    drain(200);
    set_control(32'h1);
    read_counters();
    expect_equal("RELEASED of the all-zero words", counter_value(RELEASED), 2);
    expect_equal("RECORDS_OK of the all-zero words", counter_value(RECORDS_OK), ok);
    expect_equal("RECORDS_CORRECTED of the all-zero words", counter_value(RECORDS_CORRECTED), corrected);
    expect_equal("RECORDS_FAILED of the all-zero words", counter_value(RECORDS_FAILED), failed);
    expect_equal("records of the all-zero words", records_seen - seen, 0);
  endtask

  // preamble chips only, with a fifth pulse in quiet chip 4
  function automatic void quiet_chip_preamble(longint start, int sector, real amplitude);
    real amplitudes [SECTORS];
    int id;

    single_sector(sector, amplitude, amplitudes);
    id = add_squitter(start, 0.0, 0.0, random_df11(), -1, amplitudes);
    sq_chips[id] = PREAMBLE_CHIPS;
    sq_level[id][4] = 1.0;
    ex_no_slot[id] = 1'b1;
    ex_outcome[id].crc_ok = 1'b0;
  endfunction

  // band limits of a slot on the grid, then slot 4 of sectors 1 and 3
  // behind weaker preambles, and a fifth candidate at bit 45
  task automatic slot_limits();
    longint start;
    longint fill;
    longint late;
    message_t bits;
    int chips;
    int id;
    int saved_noise;

    // without noise the slot of 3,016 a sample has amplitude 15,080 and a
    // band up to 18,850; a preamble of 750 a sample on its grid meets slot
    // pulses in chip 2 and one other pulse chip, 20 below that limit, so the
    // own-data test drops it
    saved_noise = noise_max;
    noise_max = 0;
    clear_statistics();
    write_register(DUP_WINDOW, 32'd12);
    start = next_set(10);
    do begin
      bits = random_df11();
      chips = band_chips(bits);
    end while (chips < 0);
    id = send(start, 3, 3016.0, bits);
    ex_slot[id] = 0;
    expect_unflagged(id);
    void'(preamble_only(start + CHIP_SAMPLES * chips, 3, 750.0, 1'b0));
    while (adc_edges < start + CHIP_SAMPLES * chips + DETECTION_SAMPLES + 40) begin
      wait_sets(10);
    end
    noise_max = saved_noise;

    // falling preambles fill slots 0 to 3 of sector 1 and 1 to 3 of sector
    // 3, 60 samples apart, and each message starts 2 samples off their grid.
    // sector 1's starts at 2 modulo 5, so that its slot is allocated between
    // the field reads and the write-back of that slot's visit, and sector
    // 3's has an echo 14 samples late, two beyond DUP_WINDOW
    fill = start + 650;
    for (int k = 0; k < 3; k++) begin
      void'(preamble_only(fill + 60 * k, 3, 2800.0 * (0.5 ** k), 1'b1));
    end
    id = send(fill + 182, 3, 6000.0, random_df11());
    ex_slot[id] = 4;
    expect_unflagged(id);
    void'(preamble_only(fill + 196, 3, 1500.0, 1'b1));
    late = fill + 202;
    while ((late + timebase_offset) % CHIP_SAMPLES != 2) begin
      late++;
    end
    for (int k = 0; k < 4; k++) begin
      void'(preamble_only(late - 242 + 60 * k, 1, 2800.0 * (0.5 ** k), 1'b1));
    end
    id = send(late, 1, 6000.0, random_df11());
    ex_slot[id] = 4;
    expect_unflagged(id);

    id = send(fill + 350, 0, 2000.0, random_df17());
    fifth_at(id, 45);
    drain(400);
    expect_delivered("slot 4 of sectors 1 and 3, and a fifth candidate at bit 45");
    read_counters();
    expect_equal("DETECTIONS with slot 4 of sectors 1 and 3", counter_value(DETECTIONS), 12);
    expect_equal("DUPLICATES with an echo two beyond DUP_WINDOW", counter_value(DUPLICATES), 0);
    expect_equal("SHADOWS with slot 4 of sectors 1 and 3", counter_value(SHADOWS), 0);
    write_register(DUP_WINDOW, reset_value(DUP_WINDOW));
  endtask

  // noise floor accumulator after some block updates at one block minimum
  function automatic longint floor_updates(longint accumulator, longint minimum, int updates);
    for (int k = 0; k < updates; k++) begin
      accumulator = accumulator - accumulator / 64 + minimum;
    end
    return accumulator;
  endfunction

  // updates made with a new block minimum by a read accepted in set m, for
  // a level change in set change. They are sure from step change + 59,
  // which takes the first block wholly behind the chip-energy line, to step
  // m - 4, the last one complete at the read. At most one step in five from
  // change - 4 to m - 1 makes one.
  function automatic int surely_updated(longint change, longint accepted);
    return accepted - change < 62 ? 0 : int'((accepted - change - 62) / 5);
  endfunction

  function automatic int maybe_updated(longint change, longint accepted);
    return int'((accepted - change + 8) / 5);
  endfunction

  // NOISE[s] is read twice a few cycles apart, so that at most one read
  // meets the intermediate value of an update. The higher read must lie in
  // the band of the recursion, and the lower no further down than the
  // intermediate value of the band's foot.
  task automatic check_floor(input string what, input longint change, input longint low_start [SECTORS],
                             input longint high_start [SECTORS], input int levels [SECTORS], input bit settled);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    longint first_set;
    longint minimum;
    longint low;
    longint high;
    longint other;
    int certain;
    int possible;
    int lowest;
    int seen;
    int expected_low;
    int expected_high;
    string line;

    line = "";
    for (int s = 0; s < SECTORS; s++) begin
      read_register(NOISE_BASE + 12'(4 * s), first);
      first_set = read_accepted_set;
      read_register(NOISE_BASE + 12'(4 * s), second);
      certain = surely_updated(change, first_set);
      possible = maybe_updated(change, read_accepted_set);

      // either count of updates can give the extreme, since the recursion
      // moves monotonically to its fixed point
      minimum = CHIP_SAMPLES * levels[s];
      low = floor_updates(low_start[s], minimum, certain);
      other = floor_updates(low_start[s], minimum, possible);
      low = other < low ? other : low;
      high = floor_updates(high_start[s], minimum, certain);
      other = floor_updates(high_start[s], minimum, possible);
      high = other > high ? other : high;

      expected_low = int'(low / 64 / 8);
      expected_high = int'(high / 64 / 8);
      lowest = int'((low - low / 64) / 64 / 8);
      seen = first > second ? int'(first) : int'(second);
      expect_true($sformatf("%s: NOISE[%0d] reads %0d and %0d, expected %0d to %0d and neither below %0d", what, s,
                            first, second, expected_low, expected_high, lowest),
                  seen >= expected_low && seen <= expected_high && first >= lowest && second >= lowest);
      line = {line, $sformatf(" %0d (%0d to %0d)", seen, expected_low, expected_high)};

      // the fixed point of the recursion is F = M
      if (settled) begin
        expect_equal($sformatf("%s: NOISE[%0d]", what, s), seen, minimum / 8);
        expect_true($sformatf("%s: recursion for NOISE[%0d] at its fixed point by the read", what, s),
                    expected_low == minimum / 8 && expected_high == minimum / 8);
      end
    end
    $display("%s: NOISE%s", what, line);
    read_register(SLOT_OPEN, value);
    expect_equal($sformatf("SLOT_OPEN %s", what), value, 0);
  endtask

  // a constant level a without noise puts exactly 5 a in every chip, and
  // the floor settles there. Each sector has its own level, and then two
  // levels rise and two fall.
  task automatic floor_levels();
    int first_levels [SECTORS];
    int second_levels [SECTORS];
    int saved_noise;
    int highest;
    longint change;
    longint ceiling;
    longint low_start [SECTORS];
    longint high_start [SECTORS];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    logic [31:0] detections_before;
    int records_before;

    // levels of 8k + 3 that rise and of 8k that fall put the fixed point at
    // the far end of its register step, so that it is read soonest
    first_levels = '{19, 27, 35, 43};
    second_levels = '{35, 8, 51, 16};
    saved_noise = noise_max;
    read_register(counter_address(DETECTIONS), detections_before);
    records_before = records_seen;
    read_register(SLOT_OPEN, value);
    expect_equal("SLOT_OPEN before the steady levels", value, 0);

    // the floor lies below the higher of its reading now and the noise's
    // chip energy, and above 0
    for (int s = 0; s < SECTORS; s++) begin
      read_register(NOISE_BASE + 12'(4 * s), first);
      read_register(NOISE_BASE + 12'(4 * s), second);
      highest = 8 * (first > second ? int'(first) : int'(second)) + 7;
      highest = highest > CHIP_SAMPLES * saved_noise ? highest : CHIP_SAMPLES * saved_noise;
      low_start[s] = 0;
      high_start[s] = 64 * longint'(highest) + 63;
    end

    // the set of the edge at which the levels change is the first to carry them
    @(posedge clk_adc);
    change = adc_edges;
    noise_max = 0;
    steady_level = first_levels;
    wait_sets(FLOOR_SAMPLES);
    check_floor("one time constant after the first levels", change, low_start, high_start, first_levels, 1'b0);

    // long enough for the band of the recursion to close at the fixed point
    wait_sets(int'(change + 1180 - adc_edges));
    check_floor("first levels settled", change, low_start, high_start, first_levels, 1'b1);

    // second levels, from the bounds of the first at the change
    @(posedge clk_adc);
    for (int s = 0; s < SECTORS; s++) begin
      low_start[s] = floor_updates(low_start[s], CHIP_SAMPLES * first_levels[s], surely_updated(change, adc_edges));
      ceiling = 64 * CHIP_SAMPLES * first_levels[s] + 63;
      high_start[s] = ceiling > high_start[s] ? ceiling : high_start[s];
    end
    change = adc_edges;
    steady_level = second_levels;
    wait_sets(1010);
    check_floor("second levels settled", change, low_start, high_start, second_levels, 1'b1);

    steady_level = '{default: 0};
    noise_max = saved_noise;
    wait_sets(DETECTION_SAMPLES + 20);
    read_register(counter_address(DETECTIONS), value);
    expect_equal("DETECTIONS over the steady levels", value, detections_before);
    expect_equal("records over the steady levels", records_seen, records_before);
  endtask

  // the first chip q from 16 of a 56-bit message with pulses on chip q + 2
  // and on exactly one of q, q + 7 and q + 9, else -1
  function automatic int band_chips(message_t bits);
    int others;

    for (int q = 16; q <= 60; q++) begin
      others = chip_on(bits, SHORT_BITS, q) + chip_on(bits, SHORT_BITS, q + 7) + chip_on(bits, SHORT_BITS, q + 9);
      if (chip_on(bits, SHORT_BITS, q + 2) && others == 1) begin
        return q;
      end
    end
    return -1;
  endfunction

  // a strongest slot whose every bit clears the flag rule by far
  function automatic void expect_unflagged(int id);
    int none [$];

    predict(id, correct(sq_bits[id], 1'b0, none, none));
  endfunction

  // preamble chips only, with or without a slot of its own
  function automatic int preamble_only(longint start, int sector, real amplitude, bit opens);
    real amplitudes [SECTORS];
    int id;

    single_sector(sector, amplitude, amplitudes);
    id = add_squitter(start, 0.0, 0.0, random_df11(), -1, amplitudes);
    sq_chips[id] = PREAMBLE_CHIPS;
    ex_no_slot[id] = !opens;
    ex_outcome[id].crc_ok = 1'b0;
    return id;
  endfunction

  // five doubtful bits, the one at position wrong and with the widest margin
  function automatic void fifth_at(int id, int position);
    int positions [$];
    real deltas [$];
    bit wrong [$];
    int pick;

    deltas = '{0.02, 0.05, 0.08, 0.11, 0.14};
    wrong = '{0, 0, 0, 0, 1};
    while (positions.size() < 4) begin
      pick = 1 + $urandom_range(length_of(sq_bits[id]) - 2);
      if (pick != position && !(pick inside {positions})) begin
        positions.push_back(pick);
      end
    end
    positions.push_back(position);
    make_doubtful(id, positions, deltas, wrong);
  endfunction

  // overlapping squitters in one sector

  task automatic case_overlap();
    logic [31:0] value;
    longint start;
    message_t leader;
    int id;
    int first;
    int most;
    int least;
    int pair;
    int round_first;
    int round_length;
    int offset;
    longint leader_start;
    real amplitudes [SECTORS];

    // a squitter 6 dB weaker 30 us into a leader DF17 with preamble-like
    // runs, and two 8 dB apart, at every offset modulo 10; sector 0 carries a
    // lone leader in the first round, which must open exactly one slot
    clear_statistics();
    first = squitters;
    pair = 0;
    for (int round = 0; round < 5; round++) begin
      round_first = squitters;
      round_length = pair < 10 ? LONG_SAMPLES + 380 : LONG_SAMPLES + 80;
      start = next_set(10);
      for (int s = 0; s < SECTORS; s++) begin
        leader_start = off_grid(start + 20 * s, s, round_first);
        if (round == 0 && s == 0) begin
          do begin
            leader = preamble_like_df17(unique_address());
          end while (preamble_runs(leader, LONG_BITS) < 4);
          void'(send(leader_start, 0, 3000.0, leader));
        end else if (pair < 10) begin
          do begin
            leader = preamble_like_df17(unique_address());
          end while (preamble_runs(leader, LONG_BITS) < 4);
          void'(send(leader_start, s, 3000.0, leader));
          id = send(leader_start + 300 + pair, s, 1500.0, random_df17());
          ex_amplitude_low[id] = -1;
          pair++;
        end else begin
          void'(send(leader_start, s, 2000.0, random_df17()));
          id = send(leader_start + 300 + pair - 10, s, 796.0, random_df11());
          ex_amplitude_low[id] = -1;
          pair++;
        end
      end
      most = 0;
      least = 99;
      while (adc_edges < start + round_length) begin
        wait_sets(20);
        if (round == 0 && adc_edges < start + LONG_SAMPLES) begin
          read_register(SLOT_OPEN, value);
          if (adc_edges > start + 100 + BASE_LAG && adc_edges < start + LONG_SAMPLES) begin
            most = sector_slots(value, 0) > most ? sector_slots(value, 0) : most;
            least = sector_slots(value, 0) < least ? sector_slots(value, 0) : least;
          end
        end
      end
      if (round == 0) begin
        expect_equal("slots open in sector 0 under one leader DF17 (most)", most, 1);
        expect_equal("slots open in sector 0 under one leader DF17 (least)", least, 1);
      end
    end

    // 8 dB pairs whose weaker DF17 runs on 300 to 309 samples past the
    // leader's end; the last two follow the final messages of sectors 1 and 0
    offset = 0;
    while (offset < 8) begin
      round_first = squitters;
      start = next_set(10);
      for (int s = 0; s < SECTORS && offset < 8; s++) begin
        leader_start = off_grid(start + 20 * s, s, round_first);
        void'(send(leader_start, s, 2000.0, random_df17()));
        id = send(leader_start + 300 + offset, s, 796.0, random_df17());
        ex_amplitude_low[id] = -1;
        offset++;
      end
      while (adc_edges < start + LONG_SAMPLES + 380) begin
        wait_sets(20);
      end
    end

    // the last 8 dB pair beside three squitters in one sector, a weaker DF11
    // under a DF17, and half-sample offsets with drift, so that chip edges
    // cross the tick phase
    round_first = squitters;
    start = next_set(10);
    leader_start = off_grid(start, 0, round_first);
    void'(send(leader_start, 0, 2000.0, random_df17()));
    id = send(leader_start + 300 + pair - 10, 0, 796.0, random_df11());
    ex_amplitude_low[id] = -1;
    leader_start = off_grid(start + 14, 1, round_first);
    void'(send(leader_start, 1, 3000.0, random_df17()));
    id = send(leader_start + 253, 1, 1200.0, random_df17());
    ex_amplitude_low[id] = -1;
    id = send(leader_start + 527, 1, 480.0, random_df17());
    ex_amplitude_low[id] = -1;
    leader_start = off_grid(start + 9, 3, round_first);
    void'(send(leader_start, 3, 2500.0, random_df17()));
    id = send(leader_start + 404, 3, 1000.0, random_df11());
    ex_amplitude_low[id] = -1;
    single_sector(3, 1500.0, amplitudes);
    void'(add_squitter(off_grid(start + 1220, 3, squitters), 0.8, 0.4 / LONG_SAMPLES, random_df17(), 3, amplitudes));
    single_sector(2, 1500.0, amplitudes);
    void'(add_squitter(off_grid(start + 28, 2, round_first), 0.5, 0.6 / LONG_SAMPLES, random_df17(), 2, amplitudes));
    void'(add_squitter(off_grid(start + 1238, 2, squitters), 0.5, -0.6 / LONG_SAMPLES, random_df17(), 2, amplitudes));
    single_sector(0, 1500.0, amplitudes);
    void'(add_squitter(off_grid(start + 1250, 0, squitters), 0.2, -0.4 / LONG_SAMPLES, random_df11(), 0, amplitudes));
    for (int s = 1; s >= 0; s--) begin
      leader_start = off_grid(start + (s == 1 ? 1760 : 1900), s, squitters);
      void'(send(leader_start, s, 2000.0, random_df17()));
      id = send(leader_start + 300 + offset, s, 796.0, random_df17());
      ex_amplitude_low[id] = -1;
      offset++;
    end
    drain(400);
    expect_delivered("overlapping squitters");

    // one slot and one release for every squitter, none failed
    read_counters();
    expect_equal("slots opened in the overlap cases", counter_value(DETECTIONS) - counter_value(DUPLICATES), squitters - first);
    expect_equal("RELEASED in the overlap cases", counter_value(RELEASED), squitters - first);
    expect_equal("RECORDS_FAILED in the overlap cases", counter_value(RECORDS_FAILED), 0);
    expect_equal("NO_SLOT in the overlap cases", counter_value(NO_SLOT), 0);
    expect_equal("LAG_REJECTS in the overlap cases", counter_value(LAG_REJECTS), 0);

    // a second detection of one message leaves no slot and no record when it
    // is dropped as a copy; one correlator's detections are at least five
    // samples apart and no two sectors here start within one sample
    expect_equal("DUPLICATES in the overlap cases", counter_value(DUPLICATES), 0);
    expect_equal("SHADOWS in the overlap cases", counter_value(SHADOWS), 0);
  endtask

  // an aircraft seen through the overlap of two adjacent sectors

  task automatic case_sectors();
    longint start;
    longint lead_start;
    int id;
    int lead;
    real amplitudes [SECTORS];
    logic [31:0] shadows;
    logic [31:0] open;
    logic [31:0] shadow_view;

    // the lead squitter, granted last before X, sets the round-robin pointer
    // to its sector plus one; in sector 0 it must end before X starts, and
    // for sector 1 the last position's Y leads
    clear_statistics();
    start = next_set(110);
    for (int position = 0; position < 4; position++) begin
      int strong_sector;
      int weak_sector;

      lead = (position + 3) % SECTORS;
      if (lead == 1) begin
        start += 1062;
      end else if (lead == 0) begin
        lead_start = start + 1062;
        start = lead_start + 662;
        void'(send(lead_start, lead, 1500.0, random_df11()));
      end else begin
        lead_start = (position == 0) ? start - 100 : start + 1062;
        start = lead_start + 100;
        void'(send(lead_start, lead, 1500.0, random_df11()));
      end

      strong_sector = (position < 2) ? 0 : 1;
      weak_sector = 1 - strong_sector;
      for (int s = 0; s < SECTORS; s++) begin
        amplitudes[s] = 0.0;
      end
      amplitudes[strong_sector] = 2000.0;
      amplitudes[weak_sector] = 1400.0;
      void'(add_squitter(start, 0.0, 0.0, random_df11(), strong_sector, amplitudes));
      id = send(start + 400, 1, 1000.0, random_df11());
      ex_amplitude_low[id] = -1;
      while (adc_edges < start + 300) begin
        wait_sets(10);
      end
      read_register(SLOT_OPEN, open);
      read_register(SLOT_SHADOW, shadow_view);
      expect_equal($sformatf("shadow slots while boundary case %0d decodes", position), $countones(shadow_view), 1);
      expect_equal($sformatf("shadow of boundary case %0d open in the weaker sector", position),
                   sector_slots(shadow_view & open, weak_sector), 1);
      while (adc_edges < start + 1020) begin
        wait_sets(10);
      end
      read_register(counter_address(SHADOWS), shadows);
      expect_equal($sformatf("SHADOWS after boundary case %0d", position), shadows, position + 1);
    end

    // opposite sectors never match, 0.2 us apart
    start += 1062;
    void'(send(start, 0, 1500.0, random_df17()));
    void'(send(start + 2, 2, 1500.0, random_df17()));
    void'(send(start + 700, 1, 1500.0, random_df11()));
    void'(send(start + 702, 3, 1200.0, random_df11()));
    wait_sets(LONG_SAMPLES + 100);
    drain(200);
    expect_delivered("boundary aircraft and opposite sectors");
    read_counters();
    expect_equal("SHADOWS after the opposite-sector case", counter_value(SHADOWS), 4);
    expect_equal("DUPLICATES-free detections", counter_value(DETECTIONS) - counter_value(DUPLICATES), 3 + 4 * 3 + 4);
    expect_equal("RELEASED, shadows excepted", counter_value(RELEASED), 3 + 4 * 2 + 4);

    // a shadow in every slot: in turn sectors 0 and 2, then 1 and 3, take
    // the weaker copy of as many boundary aircraft as they have slots
    for (int phase = 0; phase < 2; phase++) begin
      logic [31:0] weak_slots;

      start = next_set(10);
      weak_slots = '0;
      for (int weak_sector = phase; weak_sector < SECTORS; weak_sector += 2) begin
        boundary_burst(start + 20 * weak_sector, weak_sector, (weak_sector + 1) % SECTORS);
        for (int i = 0; i < slots_per_sector; i++) begin
          weak_slots[weak_sector * slots_per_sector + i] = 1'b1;
        end
      end
      while (adc_edges < start + 61 * slots_per_sector + 120) begin
        wait_sets(10);
      end
      read_register(SLOT_OPEN, open);
      read_register(SLOT_SHADOW, shadow_view);
      expect_equal($sformatf("SLOT_SHADOW against the open slots of sectors %0d and %0d", phase, phase + 2),
                   shadow_view, open & weak_slots);
      drain(200);
      wait_sets(LONG_SAMPLES);
      read_register(SLOT_OPEN, open);
      read_register(SLOT_SHADOW, shadow_view);
      expect_equal("SLOT_OPEN once every shadow has left", open, 0);
      expect_equal("SLOT_SHADOW once every shadow has left", shadow_view, 0);
    end
  endtask

  // boundary aircraft 61 samples apart, each 2.2 times as strong as the one
  // before as in open_every_slot, with 0.6 of that level in the weaker sector
  task automatic boundary_burst(longint start, int weak_sector, int strong_sector);
    real amplitudes [SECTORS];
    int id;

    for (int k = 0; k < slots_per_sector; k++) begin
      for (int s = 0; s < SECTORS; s++) begin
        amplitudes[s] = 0.0;
      end
      amplitudes[strong_sector] = 250.0 * (2.2 ** k);
      amplitudes[weak_sector] = 0.6 * amplitudes[strong_sector];
      id = add_squitter(start + 61 * k, 0.0, 0.0, random_df11(), strong_sector, amplitudes);
      ex_must[id] = 1'b0;
      ex_may_fail[id] = 1'b1;
      ex_amplitude_low[id] = -1;
    end
  endtask

  // a DF11 that starts 113 chips and 2 samples into an open slot's DF11, so
  // that the slot's last pulses fill 2 to 5 samples of each of its preamble
  // pulse chips and exactly 2 of one, and its bits follow the slot's end; the
  // amplitude is E when 4 E < 3 P', else P'
  function automatic void amplitude_choice(longint start, int sector, real slot_level, real level);
    message_t slot_bits;
    int pulses [4];
    int covered;
    int fewest;
    int id;
    real weakest;
    real edges;
    real noise;
    real low;
    real high;

    pulses = '{0, 2, 7, 9};
    do begin
      slot_bits = random_df11();
      fewest = CHIP_SAMPLES;
      foreach (pulses[p]) begin
        covered = 3 * chip_on(slot_bits, SHORT_BITS, 113 + pulses[p]) + 2 * chip_on(slot_bits, SHORT_BITS, 114 + pulses[p]);
        fewest = covered < fewest ? covered : fewest;
      end
    end while (fewest != 2);
    void'(send(start, sector, slot_level, slot_bits));
    id = send(start + CHIP_SAMPLES * 113 + 2, sector, level, random_df11());

    // noise adds up to 5 noise_max to the weakest pulse chip and moves the edge sums by as much
    weakest = 5.0 * level + 2.0 * slot_level;
    edges = 5.0 * level;
    noise = 5.0 * real'(noise_max);
    low = 0.0;
    high = 0.0;
    if (4.0 * (edges + noise) < 3.0 * weakest) begin
      low = edges - noise;
      high = edges + noise;
    end else if (4.0 * (edges - noise) >= 3.0 * (weakest + noise)) begin
      low = weakest;
      high = weakest + noise;
    end else begin
      fail($sformatf("levels %0.0f and %0.0f leave the amplitude choice to the noise", slot_level, level));
    end
    ex_amplitude_low[id] = int'($floor(low / 8.0));
    ex_amplitude_high[id] = int'($floor(high / 8.0));
  endfunction

  // slot release and reuse

  task automatic case_release();
    longint start;
    longint link_start;
    int id;
    int first;
    int side;
    logic [31:0] open;
    logic [31:0] earlier [COUNTERS];
    longint in_use;
    longint chain [9];
    longint first_start;
    bit clash;

    // sectors 1 and 3: each message is detected about the cycle in which
    // the slot of the one before it is freed
    start = next_set(10);
    for (int s = 1; s < SECTORS; s += 2) begin
      side = s / 2;
      link_start = start + 40 + 30 * side;
      first = send(link_start, s, 1500.0, random_df11());
      ex_slot[first] = 0;
      for (int link = 0; link < 4; link++) begin
        link_start += SHORT_SAMPLES + RELEASE_LAG - DETECTION_SAMPLES + 2 * (2 * link + side) - 4;
        void'(send(link_start, s, 1300.0 - 150.0 * link, random_df11()));
      end
    end

    // sectors 0 and 2: a slot that kept its lag is not overtaken by a newer,
    // weaker one
    for (int s = 0; s < SECTORS; s += 2) begin
      void'(send(start + 3 * s, s, 3000.0, random_df17()));
      id = send(start + 3 * s + 157, s, 2400.0, random_df17());
      ex_amplitude_low[id] = -1;
      id = send(start + 3 * s + 311, s, 1700.0, random_df17());
      ex_amplitude_low[id] = -1;
      id = send(start + 3 * s + 1460 + s, s, 900.0, random_df17());
      ex_amplitude_low[id] = -1;
    end
    drain(700);
    expect_delivered("detection beside a release, and a weaker slot opened after stronger ones closed");

    // in every sector three in rising order, so that each new slot is the
    // strongest and pushes the lags of the slots before it
    start = next_set(10);
    for (int s = 0; s < SECTORS; s++) begin
      void'(send(start + 7 * s, s, 1700.0, random_df17()));
      id = send(start + 7 * s + 157, s, 2400.0, random_df17());
      ex_amplitude_low[id] = -1;
      id = send(start + 7 * s + 311, s, 3000.0, random_df17());
      ex_amplitude_low[id] = -1;
    end
    drain(400);
    expect_delivered("newer, stronger slots over older ones");

    // sector 2: nine DF11s 322 samples apart, each 2 samples off the grid of
    // the one before and weaker, so that each opens while the one before
    // decodes and takes a lag one step above it, in slots 0 to 3 in turn.
    // The last, at lag 8, is 6 dB below the one before, enough to decide
    // bits wrong without the subtraction. Slots of no message from the case
    // above can still be open in the other sectors, and each is released
    // once more
    read_counters();
    earlier = counter_snapshot;
    in_use = earlier[DETECTIONS] - earlier[DUPLICATES] - earlier[NO_SLOT] - earlier[LAG_REJECTS] - earlier[SHADOWS]
           - earlier[RELEASED];
    start = next_set(10);
    for (int k = 0; k < 9; k++) begin
      chain[k] = start + 322 * k;
      id = send(chain[k], 2, k < 8 ? 3000.0 * (0.9 ** k) : 700.0, random_df11());
      ex_slot[id] = k % 4;
    end

    // sectors 0 and 1, once their slots have left: a relevant slot off the
    // grid, half as strong as the new DF11 and then twice as strong; sector
    // 1's starts keep beyond DUP_WINDOW of the chain's in sector 2
    do begin
      wait_sets(20);
      read_register(SLOT_OPEN, open);
    end while ((open & ((32'd1 << (2 * slots_per_sector)) - 1)) != 0);
    wait_sets(RELEASE_LAG + 20);
    first_start = next_set(10);
    do begin
      clash = 1'b0;
      first_start++;
      foreach (chain[k]) begin
        clash |= first_start + 20 - chain[k] inside {[-4:4]} || first_start + 20 + 567 - chain[k] inside {[-4:4]};
      end
    end while (clash);
    amplitude_choice(first_start, 0, 1000.0, 2000.0);
    amplitude_choice(first_start + 20, 1, 2000.0, 1000.0);
    drain(500);
    expect_delivered("a lag chain to lag 8, and the amplitude beside a slot");
    read_counters();
    expect_equal("DETECTIONS with the lag chain", counter_value(DETECTIONS) - earlier[DETECTIONS], 13);
    expect_equal("RELEASED with the lag chain", counter_value(RELEASED) - earlier[RELEASED], 13 + in_use);
    expect_equal("RECORDS_OK with the lag chain", counter_value(RECORDS_OK) - earlier[RECORDS_OK], 13);
    expect_equal("LAG_REJECTS with the lag chain", counter_value(LAG_REJECTS) - earlier[LAG_REJECTS], 0);
    expect_equal("SHADOWS with the lag chain", counter_value(SHADOWS) - earlier[SHADOWS], 0);
  endtask

  // message length from a flagged format bit

  task automatic case_length();
    longint start;
    int id;
    int positions [$];
    real deltas [$];
    bit wrong [$];
    longint first_time;
    int count;
    real mean;
    int saved_noise;

    // a weaker message's format bit flagged, both formats, both decided values
    start = next_set(10);
    for (int s = 0; s < SECTORS; s++) begin
      void'(send(start + 7 * s, s, 3000.0, random_df17()));
      id = send(start + 7 * s + 300 + 3 * s, s, 1200.0, (s < 2) ? random_df11() : random_df17());
      ex_amplitude_low[id] = -1;
      positions = '{0};
      deltas = '{0.06};
      wrong = '{s % 2};
      make_doubtful(id, positions, deltas, wrong);
      ex_predicted[id] = 1'b0;
    end

    // alone, once every slot above has left decode: 56-bit messages with
    // the format bit flagged, one with bit 20 also flagged and wrong, and
    // 112-bit messages with the format bit among several flagged
    start += 1720;
    id = send(start, 0, 2000.0, random_df11());
    positions = '{0, 20};
    deltas = '{0.06, 0.10};
    wrong = '{1, 1};
    make_doubtful(id, positions, deltas, wrong);
    id = send(start + 2, 2, 2000.0, random_df11());
    positions = '{0, 20, 33};
    deltas = '{0.10, 0.03, 0.07};
    wrong = '{0, 1, 0};
    make_doubtful(id, positions, deltas, wrong);
    id = send(start + 20, 1, 2000.0, random_df17());
    positions = '{0, 12, 50, 77, 101};
    deltas = '{0.04, 0.02, 0.08, 0.11, 0.14};
    wrong = '{1, 0, 1, 0, 1};
    make_doubtful(id, positions, deltas, wrong);
    id = send(start + 22, 3, 2000.0, random_df17());
    positions = '{0, 30, 60, 90};
    deltas = '{0.12, 0.02, 0.05, 0.08};
    wrong = '{0, 1, 1, 1};
    make_doubtful(id, positions, deltas, wrong);

    // uncertain messages retired back to back within 64 cycles
    start += 1360;
    for (int s = 0; s < SECTORS; s++) begin
      id = send(start + 5 * (s % 2), s, 2000.0, (s % 2) ? random_df11() : random_df17());
      positions = '{0, 14, 29, 41, 52};
      deltas = '{0.02, 0.05, 0.08, 0.11, 0.14};
      wrong = '{1, 0, 0, 0, 1};
      make_doubtful(id, positions, deltas, wrong);
    end
    drain(600);
    expect_delivered("uncertain messages back to back");
    if (record_times.size() >= 4) begin
      mean = real'(record_times[record_times.size() - 1] - record_times[record_times.size() - 3]) / 2.0;
      $display("uncertain records %0d apart on average", $rtoi($ceil(mean)));
      checks++;
      if (mean > 64.0 + 2.0) begin
        fail($sformatf("uncertain messages retired %0.1f cycles apart", mean));
      end
    end

    // the flag rule at its boundary, without noise so that every chip energy
    // is exact; at 1,664 the threshold is a multiple of 64
    saved_noise = noise_max;
    noise_max = 0;
    start = next_set(10);
    for (int s = 0; s < SECTORS; s++) begin
      boundary_flags(start + 40 * s, s, (s % 2 == 0) ? 1600 : 1664);
    end
    drain(300);
    expect_delivered("bits at the flag boundary");
    noise_max = saved_noise;
  endtask

  // a lone 56-bit message with one bit just inside the flag rule and one just
  // outside it; a pulse chip of level a gives the residual floor(25 a / 32),
  // and for a multiple of 32 tracking holds tracked at its start, 5 a / 8
  function automatic void boundary_flags(longint start, int sector, int level);
    int id;
    int tracked;
    int threshold;
    int full;
    int weaker;
    int margins [2];
    int positions [2];
    int list [$];
    int none [$];
    message_t bits;

    id = send(start, sector, real'(level), random_df11());
    bits = sq_bits[id];
    tracked = 5 * level / 8;
    threshold = 5 * int'(control_model[FLAG_FRACTION]) * tracked;
    full = 25 * level / 32;
    margins = '{(threshold - 1) / 64, (threshold - 1) / 64 + 1};
    positions = '{8 + $urandom_range(20), 30 + $urandom_range(20)};
    for (int k = 0; k < 2; k++) begin
      weaker = level;
      while (full - 25 * weaker / 32 < margins[k]) begin
        weaker--;
      end
      sq_level[id][PREAMBLE_CHIPS + 2 * positions[k] + (bits[positions[k]] ? 1 : 0)] = real'(weaker) / real'(level);
    end
    list = '{positions[0]};
    predict(id, correct(bits, 1'b0, list, none));
  endfunction

  // one-sided resets against the record stream

  // takes some words of the head record, then holds the sink or keeps it ready
  task automatic take_words(int words, bit held);
    longint taken;

    taken = sink_handshakes;
    if (held) begin
      sink_budget = words;
      sink_mode = SINK_COUNT;
      wait (sink_handshakes == taken + words);
      repeat (3) @(posedge clk_sys);
    end else begin
      sink_mode = SINK_READY;
      wait (sink_handshakes == taken + words);
    end
    @(posedge clk_sys);
    #1;
  endtask

  task automatic case_stream_reset();
    int store_used;
    int fifo_used;

    // core resets with the sink stalled: published records leave in full;
    // failed records are delivered too, so that a burst in every sector
    // gives 24 records
    sink_mode = SINK_HOLD;
    set_control(32'h3);
    for (int s = 0; s < SECTORS; s++) begin
      open_every_slot(next_set(6) + 7 * s, s);
    end
    wait_stored(0, 20, 300);
    for (int word = 0; word < RECORD_WORDS; word++) begin
      take_words(word, 1'b1);
      core_reset_since_record = 1'b1;
      rst_core_n = 1'b0;
      #400;
      ctl_edge();
      rst_core_n = 1'b1;
      release_order_known = 1'b0;
      wait_sets(4);
      calibrate();
      take_words(RECORD_WORDS - word, 1'b1);
      expect_equal($sformatf("packets cut by a core reset at word %0d", word), partial_packets, 0);
    end

    // core resets with the sink ready; it stops four words into the reset
    for (int word = 0; word < RECORD_WORDS; word++) begin
      if (packet_words != 0) begin
        take_words(RECORD_WORDS - packet_words, 1'b1);
      end
      take_words(word, 1'b0);
      core_reset_since_record = 1'b1;
      rst_core_n = 1'b0;
      #40;
      sink_mode = SINK_HOLD;
      #360;
      ctl_edge();
      rst_core_n = 1'b1;
      release_order_known = 1'b0;
      wait_sets(4);
      calibrate();
      expect_equal($sformatf("packets cut by a core reset at word %0d, sink ready", word), partial_packets, 0);
    end
    sink_mode = SINK_READY;
    wait_sets(8);
    calibrate();
    wait_sets(20);
    set_control(32'h1);

    // stream resets with traffic running, sink stalled and ready
    traffic_on = 1'b1;
    for (int variant = 0; variant < 2; variant++) begin
      for (int word = 0; word < RECORD_WORDS; word++) begin
        sink_mode = SINK_HOLD;
        wait_stored(0, 1, 200);
        take_words(word, variant == 0);
        sys_reset_since_record = 1'b1;
        forgive_in_flight();
        rst_sys_n = 1'b0;
        #100;
        rst_sys_n = 1'b1;
        sink_mode = SINK_READY;
        wait_sets(2);
      end
    end
    stop_traffic();
    drain(200);
    expect_delivered("traffic after the stream resets");
    read_status(store_used, fifo_used);
    expect_equal("store empty at the end", store_used, 0);
    expect_equal("FIFO empty at the end", fifo_used, 0);
  endtask

  // every reset alone and together, with transfers in flight

  task automatic hold_read_through(input logic [11:0] address, output int accepted_cycle);
    accepted_cycle = -1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < 200 && accepted_cycle < 0; cycle++) begin
      @(posedge clk_ctl);
      if (s_axil_arvalid && s_axil_arready) begin
        accepted_cycle = int'(ctl_cycles);
        #1;
        s_axil_arvalid = 1'b0;
      end else begin
        #1;
      end
    end
    repeat (3) ctl_edge();
    s_axil_rready = 1'b0;
  endtask

  task automatic case_resets();
    logic [31:0] value;
    logic [31:0] timestamp;
    logic [31:0] samples;
    logic [1:0] response;
    int accepted;
    longint release_cycle;
    longint edges;
    real lengths [4];
    int order [4];
    int first;
    int delivered;

    lengths = '{400.0, 100.0, 400.0, 100.0};
    traffic_on = 1'b1;
    wait_sets(300);

    // each reset alone in mid-traffic, at its least length
    for (int which = 0; which < 4; which++) begin
      wait_sets(50 + $urandom_range(100));
      #($urandom_range(9000) / 100.0);
      forgive_in_flight();
      timebase_known = which == 1 || which == 3;
      if (which == 0) begin
        core_reset_since_record = 1'b1;
        rst_core_n = 1'b0;
      end else if (which == 1) begin
        rst_ctl_n = 1'b0;
      end else if (which == 2) begin
        rst_adc_n = 1'b0;
      end else begin
        sys_reset_since_record = 1'b1;
        rst_sys_n = 1'b0;
      end

      // a read held through the reset
      if (which < 2) begin
        fork
          begin
            #(lengths[which]);
            rst_core_n = 1'b1;
            rst_ctl_n = 1'b1;
            @(posedge clk_ctl);
            release_cycle = ctl_cycles;
          end
          begin
            ctl_edge();
            ctl_edge();
            hold_read_through(ID, accepted);
          end
        join
        if (which == 1) begin
          reset_control_model();
        end
        // the copy rises at the second edge after the pin; ready follows a cycle later
        expect_equal($sformatf("read held through reset %0d accepted at the second cycle after release", which),
                     accepted, release_cycle + 3);
      end else begin
        #(lengths[which]);
        @(posedge clk_ctl);
        #1;
        rst_adc_n = 1'b1;
        rst_sys_n = 1'b1;
        axil_read(ID, value, response);
        expect_equal($sformatf("first read after reset %0d", which), value, ID_VALUE);
      end
      wait_sets(8);
      calibrate();
      if (trace) begin
        $display("%0.1f ns: reset %0d alone released", $realtime, which);
      end
      wait_sets(50);
      if (which == 2) begin
        quiet_pair(counter_address(SAMPLES), timestamp, samples);
        expect_equal("SAMPLES against TIMESTAMP + 1 after a sample-capture reset", samples, timestamp + 1);
      end
    end

    // the sample crossing reset in each clk_core cycle of a sample period
    for (int step = 0; step < 12; step++) begin
      logic [31:0] earlier;
      logic [31:0] second;

      quiet_pair(counter_address(SAMPLES), earlier, samples);
      expect_equal($sformatf("SAMPLES against TIMESTAMP earlier crossing reset %0d", step), samples, earlier + 1);
      @(posedge clk_adc);
      edges = adc_edges;
      #(step * core_period + 1.0);
      forgive_in_flight();
      timebase_known = 1'b0;
      rst_adc_n = 1'b0;
      #400;
      rst_adc_n = 1'b1;
      quiet_pair(counter_address(SAMPLES), second, samples);
      expect_equal($sformatf("SAMPLES against TIMESTAMP after crossing reset %0d", step), samples, second + 1);
      checks++;
      if (second - earlier > adc_edges - edges + 2 || second - earlier + 6 < adc_edges - edges - 5) begin
        fail($sformatf("time base moved %0d over %0d clk_adc edges and a 400 ns reset", second - earlier, adc_edges - edges));
      end
    end
    calibrate();

    // the control port while the core enters reset between clk_ctl edges
    for (int step = 0; step < 4; step++) begin
      ctl_edge();
      #(core_period - 1.3 + step * 0.25);
      forgive_in_flight();
      timebase_known = 1'b0;
      fork
        begin
          rst_core_n = 1'b0;
          #(400.0 + step * core_period);
          @(posedge clk_ctl);
          #1;
          rst_core_n = 1'b1;
          @(posedge clk_ctl);
          release_cycle = ctl_cycles;
        end
        begin
          for (int k = 0; k < 30; k++) begin
            axil_read_timed(ID, 0, value, response);
            if (response == 2'b00) begin
              expect_equal("ID while the core enters or leaves reset", value, ID_VALUE);
            end
          end
        end
      join
      forgive_in_flight();
      core_reset_since_record = 1'b1;
      wait_sets(8);
      calibrate();
    end

    // the control reset in each cycle of a write
    for (int step = 0; step < 4; step++) begin
      fork
        begin
          ctl_cycles_wait(step);
          rst_ctl_n = 1'b0;
          #100;
          ctl_edge();
          rst_ctl_n = 1'b1;
        end
        begin
          ctl_edge();
          s_axil_awaddr = DET_RATIO;
          s_axil_wdata = 32'd40;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          s_axil_bready = 1'b1;
          repeat (4) begin
            @(posedge clk_ctl);
            if (s_axil_awready) begin
              #1;
              s_axil_awvalid = 1'b0;
              s_axil_wvalid = 1'b0;
            end else begin
              #1;
            end
          end
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          wait (rst_ctl_n);
          ctl_cycles_wait(3);
          s_axil_bready = 1'b0;
        end
      join
      reset_control_model();
      read_register(DET_RATIO, value);
      expect_equal($sformatf("DET_RATIO after a control reset in cycle %0d of a write", step), value, 12);
      read_register(ID, value);
      expect_equal("ID after a control reset", value, ID_VALUE);
    end

    // the core reset in each cycle of a write
    forgive_in_flight();
    timebase_known = 1'b0;
    for (int step = 0; step < 4; step++) begin
      fork
        begin
          ctl_cycles_wait(step);
          rst_core_n = 1'b0;
          #400;
          ctl_edge();
          rst_core_n = 1'b1;
        end
        axil_write_timed(DET_MIN, 32'd900 + step, 4'hF, 0, 0, 0, response);
      join
      ctl_cycles_wait(4);
      expect_equal($sformatf("bresp of a write met by a core reset in cycle %0d", step), response, 2'b00);
      control_model[DET_MIN] = 32'd900 + step;
      read_register(DET_MIN, value);
      expect_equal("DET_MIN kept through a core reset", value, 900 + step);
      forgive_in_flight();
      core_reset_since_record = 1'b1;
    end
    write_register(DET_MIN, reset_value(DET_MIN));
    wait_sets(8);
    calibrate();

    // all together
    wait_sets(150);
    forgive_in_flight();
    timebase_known = 1'b0;
    core_reset_since_record = 1'b1;
    assert_resets(1, 1, 1, 1);
    #400;
    @(posedge clk_ctl);
    #1;
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_sys_n = 1'b1;
    reset_control_model();
    ctl_cycles_wait(3);
    read_register(CTRL, value);
    expect_equal("CTRL after all resets", value, 1);
    wait_sets(8);
    calibrate();
    first = squitters;

    // the stream reset across a record
    for (int step = 0; step < 10; step++) begin
      wait (m_axis_tvalid === 1'b1);
      repeat (step) @(posedge clk_sys);
      #(0.5 + step * 0.9);
      sys_reset_since_record = 1'b1;
      forgive_in_flight();
      rst_sys_n = 1'b0;
      #100;
      rst_sys_n = 1'b1;
    end
    traffic_on = 1'b0;
    drain(200);
    expect_delivered("traffic after the stream resets");
    delivered = 0;
    for (int id = first; id < squitters; id++) begin
      delivered += ex_delivered[id];
    end
    expect_true("traffic delivered after all resets together", delivered > 0);
  endtask

  // stream back-pressure, with a boundary aircraft in every round

  task automatic case_backpressure();
    longint start;
    int widest;
    int store_used;
    int fifo_used;
    int rounds;
    int granted;
    int falling_widest;
    logic [31:0] value;
    real amplitudes [SECTORS];

    // one more shadow through sector 1 than it has slots, under three sink
    // patterns in turn
    clear_statistics();
    rounds = slots_per_sector + 1;
    for (int round = 0; round < rounds; round++) begin
      if (round % 3 == 0) begin
        sink_mode = SINK_RANDOM;
        sink_percent = 30;
      end else begin
        sink_mode = SINK_PATTERN;
        sink_on = round % 3 == 1 ? 1 : 5;
        sink_off = round % 3 == 1 ? 3 : 1;
      end
      start = next_set(6);
      for (int s = 0; s < SECTORS; s++) begin
        amplitudes[s] = 0.0;
      end
      amplitudes[0] = 1800.0;
      amplitudes[1] = 900.0;
      void'(add_squitter(start, 0.0, 0.0, random_df11(), 0, amplitudes));
      void'(send(start + 9, 2, 1500.0, random_df11()));
      void'(send(start + 18, 3, 1500.0, random_df11()));
      wait_sets(SHORT_SAMPLES + 13);
    end
    drain(200);
    expect_delivered("stream patterns");

    read_register(counter_address(SHADOWS), value);
    expect_equal("SHADOWS", value, rounds);
    read_register(SLOT_SHADOW, value);
    expect_equal("SLOT_SHADOW after the shadows", value, 0);
    read_register(SLOT_OPEN, value);
    expect_equal("SLOT_OPEN after the shadows", value, 0);

    // every slot of sector 1 can still be opened; beside it in sector 3,
    // falling amplitudes whose sixth the correlator loses as a slot's data
    sink_mode = SINK_READY;
    read_counters();
    granted = counter_value(DETECTIONS) - counter_value(DUPLICATES);
    start = next_set(6);
    open_every_slot(start, 1);
    falling_slots(start + 30, 3);
    widest = 0;
    falling_widest = 0;
    while (adc_edges < start + SHORT_SAMPLES) begin
      wait_sets(10);
      read_register(SLOT_OPEN, value);
      widest = sector_slots(value, 1) > widest ? sector_slots(value, 1) : widest;
      falling_widest = sector_slots(value, 3) > falling_widest ? sector_slots(value, 3) : falling_widest;
    end
    expect_equal($sformatf("slots of sector 1 open at once after %0d shadows", rounds), widest, slots_per_sector);
    expect_equal("slots of sector 3 open at once under falling amplitudes, the sixth lost on the first one's grid",
                 falling_widest, slots_per_sector - 1);
    drain(300);
    read_counters();
    expect_equal("slots granted to both bursts, the sixth of sector 3 lost",
                 counter_value(DETECTIONS) - counter_value(DUPLICATES) - granted, 2 * slots_per_sector - 1);
    expect_equal("NO_SLOT", counter_value(NO_SLOT), 0);
    read_status(store_used, fifo_used);
    expect_equal("store empty at the end", store_used, 0);
    expect_equal("FIFO empty at the end", fifo_used, 0);
  endtask

  // one squitter a slot, 61 samples apart; each is 2.2 times as strong as
  // the one before, so that the noise floor stays below it, and the sixth,
  // which starts on the first one's chip grid, is stronger than all open
  // slots together and passes the correlator's own-data screen
  task automatic open_every_slot(longint start, int sector);
    int id;

    for (int k = 0; k < slots_per_sector; k++) begin
      id = send(start + 61 * k, sector, 250.0 * (2.2 ** k), random_df11());
      ex_must[id] = 1'b0;
      ex_may_fail[id] = 1'b1;
      ex_amplitude_low[id] = -1;
    end
  endtask

  // one squitter a slot, 61 samples apart, each at 0.7 of the one before;
  // the sixth, 15.5 dB below the first and 61 chips after it on its grid,
  // has two or more pulses on the first one's pulses, which the correlator
  // drops as that slot's data
  task automatic falling_slots(longint start, int sector);
    message_t first;
    int id;
    int coincident;
    int pulses [4];

    pulses = '{0, 2, 7, 9};
    do begin
      first = random_df11();
      coincident = 0;
      foreach (pulses[p]) begin
        coincident += chip_on(first, SHORT_BITS, 61 + pulses[p]);
      end
    end while (coincident < 2);
    for (int k = 0; k < slots_per_sector; k++) begin
      id = send(start + 61 * k, sector, 4000.0 * (0.7 ** k), k == 0 ? first : random_df11());
      ex_must[id] = 1'b0;
      ex_may_fail[id] = 1'b1;
      ex_amplitude_low[id] = -1;
      if (k == 5) begin
        ex_sector[id] = -1;
        ex_no_slot[id] = 1'b1;
      end
    end
  endtask

  // records decided since the counters were cleared, and carrier slots granted
  task automatic read_decided(output int decided, output int granted);
    read_counters();
    decided = counter_value(RECORDS_OK) + counter_value(RECORDS_CORRECTED) + counter_value(RECORDS_FAILED);
    granted = counter_value(DETECTIONS) - counter_value(DUPLICATES) - counter_value(NO_SLOT) - counter_value(LAG_REJECTS)
            - counter_value(SHADOWS);
  endtask

  // waits until every granted slot has given its record
  task automatic wait_decided(longint after, int limit_us, output int decided);
    int granted;
    int store_used;
    int fifo_used;
    logic [31:0] open;
    longint deadline;

    deadline = longint'($realtime) + 1000 * limit_us;
    do begin
      wait_sets(10);
      read_decided(decided, granted);
      read_register(SLOT_OPEN, open);
      read_status(store_used, fifo_used);
    end while ((adc_edges < after || decided != granted || open != 0 || store_used != 0) && longint'($realtime) < deadline);
    if (decided != granted || open != 0 || store_used != 0) begin
      fail($sformatf("%0d of %0d granted slots decided, SLOT_OPEN 0x%0h, store %0d", decided, granted, open, store_used));
    end
  endtask

  // a stream reset while a finished record waits for FIFO space
  task automatic case_full_reset();
    int store_used;
    int fifo_used;
    int first_decided;
    int decided;
    int expected_sequence;
    int records_before;
    longint start;
    longint deadline;
    logic [31:0] first_wait;
    logic [31:0] second_wait;
    logic [31:0] value;
    logic [31:0] detections_before;

    // noise alone for four time constants after the reset, with DET_MIN at 0
    // so that the threshold comes from the floor alone. The correlator's
    // other tests keep noise out even with the floor at 0, so the floor's
    // own values are checked in the registers run.
    read_register(counter_address(DETECTIONS), detections_before);
    records_before = records_seen;
    write_register(DET_MIN, 32'd0);
    wait_sets(4 * FLOOR_SAMPLES);
    write_register(DET_MIN, reset_value(DET_MIN));
    wait_sets(10);
    read_register(counter_address(DETECTIONS), value);
    expect_equal("DETECTIONS over noise alone", value, detections_before);
    expect_equal("records over noise alone", records_seen, records_before);
    read_register(SLOT_OPEN, value);
    expect_equal("SLOT_OPEN after noise alone", value, 0);

    // a burst in every sector whose records all stay in the FIFO
    sink_mode = SINK_HOLD;
    set_control(32'h3);
    start = next_set(6);
    for (int s = 0; s < SECTORS; s++) begin
      open_every_slot(start + 7 * s, s);
    end
    wait_decided(start + 61 * slots_per_sector + 40, 300, first_decided);
    read_status(store_used, fifo_used);
    expect_equal("records published from the first burst", fifo_used, first_decided);

    // a core reset keeps the published records and clears the noise floor
    pulse_reset(1'b1, 1'b0, 1'b0, 1'b0, 400.0);
    release_order_known = 1'b0;
    wait_sets(4);
    calibrate();

    // a second burst fills the FIFO, and one record waits at its write step
    start = next_set(6);
    for (int s = 0; s < SECTORS; s++) begin
      open_every_slot(start + 7 * s, s);
    end
    deadline = longint'($realtime) + 300_000;
    first_wait = 0;
    do begin
      wait_sets(5);
      read_register(counter_address(FIFO_WAIT), second_wait);
      value = first_wait;
      first_wait = second_wait;
    end while ((value == 0 || second_wait == value) && longint'($realtime) < deadline);
    read_status(store_used, fifo_used);
    expect_equal("records in the FIFO while a record waits", fifo_used, FIFO_RECORDS);
    read_register(counter_address(FIFO_WAIT), value);
    expect_true("FIFO_WAIT counts while the FIFO is full", value > second_wait);

    // the FIFO's records are lost and the waiting one is dropped, so
    // the sequence number goes on from the last record published
    expected_sequence = FIFO_RECORDS - first_decided;
    records_before = records_seen;
    forgive_in_flight();
    sys_reset_since_record = 1'b1;
    rst_sys_n = 1'b0;
    #100;
    rst_sys_n = 1'b1;
    sink_mode = SINK_READY;
    deadline = longint'($realtime) + 200_000;
    while (records_seen == records_before && longint'($realtime) < deadline) begin
      @(posedge clk_sys);
    end
    expect_equal("sequence number of the first record after the stream reset", last_sequence, expected_sequence);

    // every later record of the store arrives, and nothing waits
    wait_decided(start + 61 * slots_per_sector + 40, 300, decided);
    wait_sets(10);
    expect_equal("records delivered after the stream reset", records_seen - records_before,
                 decided - expected_sequence - 1);
    read_status(store_used, fifo_used);
    expect_equal("FIFO empty after the stream reset", fifo_used, 0);
    read_register(counter_address(FIFO_WAIT), first_wait);
    wait_sets(2);
    read_register(counter_address(FIFO_WAIT), second_wait);
    expect_equal("FIFO_WAIT still after the stream reset", second_wait, first_wait);
    read_register(STICKY, value);
    expect_equal("STICKY FIFO full", value[STICKY_FIFO_FULL], 1);
    set_control(32'h1);
  endtask

  // sustained workload: the figures, the power activity, a full FIFO and store

  // bursts that open every slot of every sector, each once the noise floor
  // has fallen after the one before; from the third on, of sectors 0 and 1
  // only, so that at least 33 records are left for the backlog
  task automatic busy_bursts(int count, output int widest);
    longint start;
    logic [31:0] value;

    start = next_set(6);
    for (int burst = 0; burst < count; burst++) begin
      for (int s = 0; s < (burst < 2 ? SECTORS : 2); s++) begin
        open_every_slot(start + 1700 * burst + 7 * s, s);
      end
    end
    widest = 0;
    while (adc_edges < start + 1700 * (count - 1) + 61 * slots_per_sector + SHORT_SAMPLES) begin
      wait_sets(15);
      read_register(SLOT_OPEN, value);
      widest = $countones(value) > widest ? $countones(value) : widest;
    end
  endtask

  // six deep in every sector, a new squitter every 107 samples at
  // 4000 x 0.7^k over each group of as many as there are slots
  task automatic dense_traffic(int count, output int widest, output int sent);
    longint start;
    longint poll;
    int id;
    logic [31:0] value;
    logic [31:0] floor_value;
    int floor_before [SECTORS];
    int floor_last [SECTORS];
    int floor_highest [SECTORS];
    int floor_polls [SECTORS];
    int floor_rises [SECTORS];
    bit open_last [SECTORS];

    start = next_set(6);
    sent = 0;
    for (int k = 0; k < count; k++) begin
      for (int s = 0; s < SECTORS; s++) begin
        id = send(start + 107 * k + 7 * s + (k % 5), s, 4000.0 * (0.7 ** (k % slots_per_sector)), random_df11());
        ex_must[id] = 1'b0;
        ex_may_fail[id] = 1'b1;
        ex_amplitude_low[id] = -1;
        sent++;
      end
    end

    // floor of every sector from the noise, read in the six sets before
    // the first squitter
    poll = adc_edges;
    for (int s = 0; s < SECTORS; s++) begin
      read_register(NOISE_BASE + 12'(4 * s), floor_value);
      floor_before[s] = int'(floor_value);
      floor_highest[s] = 0;
      floor_polls[s] = 0;
      floor_rises[s] = 0;
      open_last[s] = 1'b0;
    end
    expect_true("NOISE read before the six-deep traffic", adc_edges < start);

    widest = 0;
    while (poll < start + 107 * count + SHORT_SAMPLES) begin
      wait_sets(int'(poll + 15 - adc_edges));
      read_register(SLOT_OPEN, value);
      poll = adc_edges;
      widest = $countones(value) > widest ? $countones(value) : widest;

      // floor of every sector with a slot open
      for (int s = 0; s < SECTORS; s++) begin
        read_register(NOISE_BASE + 12'(4 * s), floor_value);
        if (sector_slots(value, s) > 0) begin
          floor_polls[s]++;
          floor_highest[s] = int'(floor_value) > floor_highest[s] ? int'(floor_value) : floor_highest[s];
          if (open_last[s] && int'(floor_value) > floor_last[s]) begin
            floor_rises[s]++;
          end
        end
        open_last[s] = sector_slots(value, s) > 0;
        floor_last[s] = int'(floor_value);
      end
    end

    // while a slot of the sector is open the floor may fall but not rise;
    // before the first grant it follows the noise, which can carry it one
    // register step above its reading before the traffic
    $display("six-deep traffic: NOISE before %p, highest with slots open %p", floor_before, floor_highest);
    for (int s = 0; s < SECTORS; s++) begin
      expect_true($sformatf("NOISE[%0d] read with slots open under six-deep traffic (%0d polls)", s, floor_polls[s]),
                  floor_polls[s] > 0);
      expect_true($sformatf("NOISE[%0d] at most %0d with slots open under six-deep traffic, highest %0d", s,
                            floor_before[s] + 1, floor_highest[s]), floor_highest[s] <= floor_before[s] + 1);
      expect_equal($sformatf("polls at which NOISE[%0d] rose while its slots stayed open", s), floor_rises[s], 0);
    end
  endtask

  // every slot busy; failed records are delivered too, so that all of
  // them fill the FIFO and the store with the sink stalled
  task automatic busy_phase();
    int widest;
    logic [31:0] value;

    clear_statistics();
    set_control(32'h3);
    sink_mode = SINK_HOLD;
    busy_bursts(3, widest);
    read_register(ROUND_MAX, value);
    $display("FIGURE round_cycles %0d", value[15:0]);
    expect_true($sformatf("round of %0d cycles within the 60-cycle chip period", value[15:0]), value[15:0] <= 60);
    expect_equal("ROUND_MAX, 12 cycles more than the slots", value, 12 + SECTORS * slots_per_sector);
    $display("busy phase: at most %0d of %0d slots open at once", widest, SECTORS * slots_per_sector);
    expect_equal("slots open at once in the busy phase", widest, SECTORS * slots_per_sector);
  endtask

  // once every burst message is stored, as many messages with five
  // low-confidence bits each as fill the store
  task automatic fill_store(output int first_clean, output int clean);
    longint start;
    int id;
    int store_used;
    int fifo_used;
    int needed;
    logic [31:0] value;

    do begin
      wait_sets(10);
      read_register(SLOT_OPEN, value);
    end while (value != 0);
    wait_sets(RELEASE_LAG + 60);
    read_status(store_used, fifo_used);
    needed = STORE_BUFFERS + FIFO_RECORDS - store_used - fifo_used;
    first_clean = squitters;
    clean = 0;
    while (clean < needed) begin
      start = next_set(6);
      for (int s = 0; s < SECTORS && clean < needed; s++) begin
        id = send(off_grid(start + 160 * s, s, squitters), s, 2000.0, random_df11());
        make_five_doubtful(id);
        ex_must[id] = 1'b0;
        clean++;
      end
      wait_sets(SHORT_SAMPLES + 23);
    end
    wait_stored(STORE_BUFFERS, FIFO_RECORDS, 200);
  endtask

  // a record waiting for space counts in every clk_core cycle
  task automatic stalled_counts();
    longint first_cycle;
    longint second_cycle;
    logic [31:0] first_wait;
    logic [31:0] second_wait;
    logic [31:0] value;

    ctl_edge();
    first_cycle = core_cycles;
    read_register(counter_address(FIFO_WAIT), first_wait);
    ctl_cycles_wait(17);
    second_cycle = core_cycles;
    read_register(counter_address(FIFO_WAIT), second_wait);
    expect_equal("FIFO_WAIT over a stalled stretch", second_wait - first_wait, second_cycle - first_cycle);
    read_register(STICKY, value);
    expect_equal("STICKY FIFO full", value[STICKY_FIFO_FULL], 1);
    write_register(CLEAR, 32'h2);
    read_register(STICKY, value);
    expect_equal("STICKY FIFO full set again after its clear", value[STICKY_FIFO_FULL], 1);
  endtask

  // the backlog leaves at the corrector's pace once the FIFO has emptied;
  // up to losses of the messages with five low-confidence bits may be missing
  task automatic retire_backlog(int first_clean, int clean, int losses);
    longint times [$];
    real mean;
    int delivered;

    sink_mode = SINK_READY;
    wait_sets(400);
    for (int k = first_clean; k < first_clean + clean; k++) begin
      if (ex_delivered[k] > 0) begin
        times.push_back(ex_arrival[k]);
      end
    end
    times.sort();
    if (times.size() >= 33) begin
      mean = real'(times[times.size() - 1] - times[times.size() - 33]) / 32.0;
      $display("FIGURE retire_cycles %0d", $rtoi($ceil(mean)));
      expect_true($sformatf("retirement every %0.1f cycles within 64", mean), mean <= 64.0);
    end else begin
      fail($sformatf("%0d records of the backlog, too few for the retire figure", times.size()));
    end
    delivered = 0;
    for (int k = first_clean; k < first_clean + clean; k++) begin
      delivered += ex_delivered[k];
    end
    expect_true($sformatf("%0d of %0d messages with five low-confidence bits delivered", delivered, clean),
                delivered >= clean - losses && clean >= 33);
  endtask

  task automatic case_workload();
    longint start;
    int widest;
    int sent;
    int first_clean;
    int clean;
    logic [31:0] value;

    busy_phase();
    fill_store(first_clean, clean);
    stalled_counts();

    // six-deep traffic at the full store, where the floor rises under the
    // overlap; a message released while a buffer is free may still leave
    write_register(CLEAR, 32'h1);
    dense_traffic(16, widest, sent);
    read_counters();
    $display("six-deep traffic: %0d of %0d slots open at once, %0d of %0d squitters granted",
             widest, SECTORS * slots_per_sector, counter_value(DETECTIONS) - counter_value(DUPLICATES), sent);
    expect_equal("slots open at once under six-deep traffic", widest, SECTORS * slots_per_sector);
    expect_equal("squitters of the six-deep traffic granted", counter_value(DETECTIONS) - counter_value(DUPLICATES), sent);
    wait_sets(RELEASE_LAG + 100);
    read_counters();
    expect_true($sformatf("%0d store drops under six-deep traffic, more than eight", counter_value(STORE_DROPS)),
                counter_value(STORE_DROPS) > 8);
    read_register(STICKY, value);
    expect_equal("STICKY store full", value[STICKY_STORE_FULL], 1);

    retire_backlog(first_clean, clean, 4);

    // every sector takes messages after the drops
    set_control(32'h1);
    write_register(CLEAR, 32'h1);
    start = next_set(6);
    for (int s = 0; s < SECTORS; s++) begin
      void'(send(start + 9 * s, s, 1500.0, random_df11()));
      void'(send(start + 9 * s + 200, s, 700.0, random_df11()));
    end
    drain(200);
    expect_delivered("every sector after the drops");
    read_counters();
    expect_equal("NO_SLOT after the drops", counter_value(NO_SLOT), 0);
    read_register(SLOT_OPEN, value);
    expect_equal("SLOT_OPEN at the end", value, 0);
  endtask

  // the sustained load without the six-deep traffic, so that nothing is
  // dropped and every message with five low-confidence bits arrives
  task automatic case_sustained();
    int first_clean;
    int clean;
    int store_used;
    int fifo_used;

    busy_phase();
    fill_store(first_clean, clean);
    stalled_counts();
    retire_backlog(first_clean, clean, 0);
    read_counters();
    expect_equal("STORE_DROPS under the sustained load", counter_value(STORE_DROPS), 0);
    read_status(store_used, fifo_used);
    expect_equal("store empty after the backlog", store_used, 0);
    expect_equal("FIFO empty after the backlog", fifo_used, 0);
    set_control(32'h1);
  endtask

  // resolution of copies, lag pushes and detections near a message

  // each case names its inputs by the block's own sample sets, counted from
  // the core reset that starts its epoch; cases that share an epoch do not
  // overlap in time and each starts with the block idle, which keeps the run
  // short while the sets stay those of the block. One loop runs every case,
  // so that its tasks are inlined once
  typedef struct {
    string    name;
    longint   first;
    message_t bits;
    real      levels [SECTORS];
    int       sector;
    int       leaves;
    real      share [LONG_BITS];
    real      other [LONG_BITS];
    bit       floored;
    bit       pulse;
    int       chips;
    bit       silent;
    bit       amplitude;
    real      preamble_gain;
    real      fraction;
  } part_input_t;

  typedef struct {
    string       name;
    bit          epoch;
    logic [31:0] control;
    int          flag_fraction;
    int          dup_window;
    logic [31:0] det_ratio;
    logic [31:0] det_min;
    longint      last;
    longint      single_at;
    int          first_input;
    int          records;
    longint      view_at;
    logic [31:0] view_open;
    logic [31:0] view_shadow;
  } part_case_t;

  typedef struct {
    int     case_index;
    int     counter;
    longint value;
  } part_count_t;

  part_input_t part_inputs [$];
  part_case_t  part_cases [$];
  part_count_t part_counts [$];
  int          part_silent [$];
  string       part;
  bit          part_scoring;
  record_t     part_records [$];
  int          part_ids [$];
  int          part_of [int];

  function automatic message_t long_message(logic [111:0] value);
    return value;
  endfunction

  function automatic message_t short_message(logic [55:0] value);
    return {value, 56'd0};
  endfunction

  function automatic string part_bits(message_t bits, bit long_format);
    return long_format ? $sformatf("%h", bits) : $sformatf("%h", bits[0:SHORT_BITS-1]);
  endfunction

  function automatic string part_record(record_t record);
    return $sformatf("ts %0d sector %0d slot %0d amp %0d crc_ok %0d flips %0d flags %0d syndrome %h bits %s",
                     record.timestamp, record.sector, record.slot, record.amplitude, record.crc_ok, record.flips,
                     record.flags, record.syndrome, part_bits(record.bits, record.long_format));
  endfunction

  // a case; last is the latest start of a message or detection in it, and
  // single_at a timestamp that exactly one record must carry, or -1
  function automatic void part_case(string name, bit epoch, logic [31:0] control, int flag_fraction, int dup_window,
                                    longint last, longint single_at);
    part_case_t entry;

    entry.name = name;
    entry.epoch = epoch;
    entry.control = control;
    entry.flag_fraction = flag_fraction;
    entry.dup_window = dup_window;
    entry.det_ratio = reset_value(DET_RATIO);
    entry.det_min = reset_value(DET_MIN);
    entry.last = last;
    entry.single_at = single_at;
    entry.first_input = part_inputs.size();
    entry.records = -1;
    entry.view_at = -1;
    entry.view_open = '0;
    entry.view_shadow = '0;
    part_cases.push_back(entry);
  endfunction

  // DET_RATIO and DET_MIN of the last case, in place of their reset values
  function automatic void part_detection(logic [31:0] ratio, logic [31:0] minimum);
    part_cases[part_cases.size() - 1].det_ratio = ratio;
    part_cases[part_cases.size() - 1].det_min = minimum;
  endfunction

  // a message from block set first at its level in each sector, which must
  // leave leaves times CRC correct from sector; share is the part of each
  // bit's energy in the chip of its sent value, and the rest is in the other
  function automatic void part_message(string name, longint first, message_t bits, real levels [SECTORS], int sector,
                                       int leaves, real share [LONG_BITS]);
    part_input_t entry;

    entry.name = name;
    entry.first = first;
    entry.bits = bits;
    entry.levels = levels;
    entry.sector = sector;
    entry.leaves = leaves;
    entry.share = share;
    foreach (share[b]) begin
      entry.other[b] = 1.0 - share[b];
    end
    entry.floored = 1'b0;
    entry.pulse = 1'b0;
    entry.chips = 0;
    entry.silent = 1'b0;
    entry.amplitude = 1'b0;
    entry.preamble_gain = 1.0;
    entry.fraction = 0.0;
    part_inputs.push_back(entry);
  endfunction

  function automatic void part_clean(output real share [LONG_BITS]);
    for (int b = 0; b < LONG_BITS; b++) begin
      share[b] = 1.0;
    end
  endfunction

  function automatic void part_send(longint first, int sector, real level, message_t bits);
    real levels [SECTORS];
    real share [LONG_BITS];

    single_sector(sector, level, levels);
    part_clean(share);
    part_message(part_bits(bits, bits[0]), first, bits, levels, sector, 1, share);
  endfunction

  // bits whose energy is split between their chips, shares[k] of it in the
  // chip of the sent value and the rest in the other
  function automatic void part_split(longint first, int sector, real level, message_t bits, int positions [$],
                                     real shares [$]);
    real levels [SECTORS];
    real share [LONG_BITS];

    single_sector(sector, level, levels);
    part_clean(share);
    foreach (positions[k]) begin
      share[positions[k]] = shares[k];
    end
    part_message(part_bits(bits, bits[0]), first, bits, levels, sector, 1, share);
  endfunction

  // bits whose pulse is split between their chips, given in 1,024ths of
  // the pulse for the first chip and for the second, with every sample of
  // the message floored to a whole value
  function automatic void part_chip_shares(longint first, real levels [SECTORS], int sector, message_t bits,
                                           int positions [$], int first_chip [$], int second_chip [$]);
    real share [LONG_BITS];
    real other [LONG_BITS];

    part_clean(share);
    foreach (share[b]) begin
      other[b] = 0.0;
    end
    foreach (positions[k]) begin
      share[positions[k]] = real'(bits[positions[k]] ? first_chip[k] : second_chip[k]) / 1024.0;
      other[positions[k]] = real'(bits[positions[k]] ? second_chip[k] : first_chip[k]) / 1024.0;
    end
    part_message(part_bits(bits, bits[0]), first, bits, levels, sector, 1, share);
    part_inputs[part_inputs.size() - 1].other = other;
    part_inputs[part_inputs.size() - 1].floored = 1'b1;
  endfunction

  // one five-sample pulse, as from a reply of another kind
  function automatic void part_pulse(longint first, int sector, real level);
    real levels [SECTORS];
    real share [LONG_BITS];

    single_sector(sector, level, levels);
    part_clean(share);
    part_message("a lone pulse", first, '0, levels, sector, 0, share);
    part_inputs[part_inputs.size() - 1].pulse = 1'b1;
    part_inputs[part_inputs.size() - 1].chips = 1;
  endfunction

  // a preamble on silence, whose slot holds no message and leaves no record
  function automatic void part_preamble(longint first, int sector, real level);
    real levels [SECTORS];
    real share [LONG_BITS];

    single_sector(sector, level, levels);
    part_clean(share);
    part_message("a preamble on silence", first, '0, levels, sector, 0, share);
    part_inputs[part_inputs.size() - 1].pulse = 1'b1;
    part_inputs[part_inputs.size() - 1].chips = PREAMBLE_CHIPS;
    part_inputs[part_inputs.size() - 1].silent = 1'b1;
  endfunction

  // a counter of the case, read once the block is idle
  function automatic void part_count(int counter, longint value);
    part_count_t entry;

    entry.case_index = part_cases.size() - 1;
    entry.counter = counter;
    entry.value = value;
    part_counts.push_back(entry);
  endfunction

  // the number of records that the case gives
  function automatic void part_record_count(int records);
    part_cases[part_cases.size() - 1].records = records;
  endfunction

  // SLOT_OPEN and SLOT_SHADOW at block set at, with slot 0 of each sector
  // named open or a shadow
  function automatic void part_view(longint at, int open_sectors [$], int shadow_sectors [$]);
    logic [31:0] open;
    logic [31:0] shadows;

    open = '0;
    shadows = '0;
    foreach (open_sectors[k]) begin
      open[open_sectors[k] * slots_per_sector] = 1'b1;
    end
    foreach (shadow_sectors[k]) begin
      shadows[shadow_sectors[k] * slots_per_sector] = 1'b1;
    end
    part_cases[part_cases.size() - 1].view_at = at;
    part_cases[part_cases.size() - 1].view_open = open;
    part_cases[part_cases.size() - 1].view_shadow = shadows;
  endfunction

  // the last message may leave or be lost, and a record of it counts as a
  // message sent
  function automatic void part_unjudged();
    part_inputs[part_inputs.size() - 1].leaves = -1;
  endfunction

  // the record of the last message carries the amplitude of its own detection
  function automatic void part_amplitude();
    part_inputs[part_inputs.size() - 1].amplitude = 1'b1;
  endfunction

  // the preamble pulses of the last message at gain times its level
  function automatic void part_preamble_gain(real gain);
    part_inputs[part_inputs.size() - 1].preamble_gain = gain;
  endfunction

  // the pulses of the last message start fraction of a sample after the
  // sampling instant of its first set, so the timestamp may name that set
  // or the next
  function automatic void part_fraction(real fraction);
    part_inputs[part_inputs.size() - 1].fraction = fraction;
    part_inputs[part_inputs.size() - 1].floored = 1'b1;
  endfunction

  function automatic string counter_name(int n);
    case (n)
      SAMPLES: return "SAMPLES";
      DETECTIONS: return "DETECTIONS";
      DUPLICATES: return "DUPLICATES";
      SHADOWS: return "SHADOWS";
      NO_SLOT: return "NO_SLOT";
      LAG_REJECTS: return "LAG_REJECTS";
      RELEASED: return "RELEASED";
      STORE_DROPS: return "STORE_DROPS";
      RECORDS_OK: return "RECORDS_OK";
      RECORDS_CORRECTED: return "RECORDS_CORRECTED";
      RECORDS_FAILED: return "RECORDS_FAILED";
      default: return "FIFO_WAIT";
    endcase
  endfunction

  function automatic longint block_set();
    return adc_edges + timebase_offset;
  endfunction

  // 1a: a lone squitter in sector m moves the round robin to m + 1, and one
  // squitter then opens in m + 1 and m - 1, which are never compared, before m
  function automatic void part_three_sectors(int sector, longint shift);
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case(sector == 0 && shift == 0 ? "1a" : $sformatf("1a in sector %0d", sector), shift == 0, 32'h1, 4, 4,
              1195 + shift, 1195 + shift);
    part_clean(share);
    part_send(112 + shift, sector, 9600.0, make_df11(3'd5, 24'h1A0001 + 24'(sector)));
    for (int s = 0; s < SECTORS; s++) begin
      levels[s] = 0.0;
    end
    levels[sector] = 32000.0;
    levels[(sector + 1) % SECTORS] = 19200.0;
    levels[(sector + 3) % SECTORS] = 17600.0;
    part_message("the squitter in three sectors", 1195 + shift, long_message(112'hf112c15f4d1c395823c2db1ab0cc), levels,
                 sector, 1, share);
  endfunction

  // 1b: X in sectors 0 and 3, and Y in sector 2 one sample earlier. Y
  // joins X's group through X's copy in sector 3, and the group keeps X
  function automatic void part_shadow_group(longint first);
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case("1b", 1'b0, 32'h1, 4, 4, first + 1, -1);
    part_clean(share);
    levels = '{32000.0, 0.0, 0.0, 9600.0};
    part_message("X", first + 1, make_df17(3'd5, 24'h1B0001, 56'h58_1234_5678_9ABC), levels, 0, 1, share);
    levels = '{0.0, 0.0, 22400.0, 0.0};
    part_message("Y, joined to the group of X by its copy in sector 3", first,
                 make_df17(3'd5, 24'h1B0002, 56'h58_4321_8765_CBA9), levels, 2, 0, share);
  endfunction

  // 2: D's lag push is written in the S0 cycle of the visit to I
  function automatic void part_lag_push();
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case("2", 1'b1, 32'h3, 4, 4, 1566, 877);
    part_clean(share);
    part_send(110, 3, 352.0, make_df11(3'd5, 24'h2A0001));
    part_send(147, 3, 288.0, make_df11(3'd5, 24'h2A0002));
    single_sector(3, 1376.0, levels);
    part_message("J", 464, make_df17(3'd5, 24'h2A0003, 56'h58_AB12_CD34_EF56), levels, 3, 1, share);
    single_sector(3, 480.0, levels);
    part_message("I", 877, long_message(112'h8fb9efa45cd24bc52613bad60300), levels, 3, 1, share);
    single_sector(3, 1664.0, levels);
    part_message("D", 1566, make_df11(3'd5, 24'h2A0004), levels, 3, 1, share);
  endfunction

  // 3a: two lone pulses and a squitter's preamble form a candidate one bit
  // before the squitter
  function automatic void part_shifted();
    part_case("3a", 1'b1, 32'h1, 4, 4, 487, -1);
    part_send(107, 2, 1632.0, long_message(112'h8d73cf258f4d3edda1494ce98923));
    part_send(234, 2, 1088.0, long_message(112'h8ddb5b5fc7fde8ec99108da332af));
    part_send(487, 2, 320.0, short_message(56'h58da8a5b41c18a));
    part_pulse(477, 2, 288.0);
    part_pulse(512, 2, 384.0);
  endfunction

  // 3b: B's data and C's preamble form a candidate six samples before C
  function automatic void part_second_copy(int dup_window);
    part_case($sformatf("3b at DUP_WINDOW %0d", dup_window), 1'b0, 32'h3, 2, dup_window, 8968, -1);
    part_split(7917, 2, 1920.0, long_message(112'h889f6623b4495361b2432e739a7f), '{5, 46, 53, 70, 81},
               '{0.55, 0.55, 0.55, 0.65, 0.65});
    part_send(8545, 2, 672.0, short_message(56'h5eb360923996a8));
    part_send(8968, 2, 2496.0, short_message(56'h2ec621ff5e3f54));
  endfunction

  // 3c: a detection of no message decodes silence as the all-zero word
  function automatic void part_zero_word();
    part_case("3c", 1'b0, 32'h1, 7, 1, 27164, -1);
    part_send(20928, 2, 320.0, long_message(112'h8ab87cdc9684e44fd5f2b2c2359e));
    part_send(21755, 2, 2880.0, short_message(56'h64fc6c587819a1));
    part_send(22252, 2, 1088.0, short_message(56'h5c614f27559f7d));
    part_split(22618, 2, 2688.0, long_message(112'hd70124e3ebb3cace666f0eab177d), '{6, 19, 30, 52, 101},
               '{0.55, 0.55, 0.55, 0.55, 0.55});
    part_send(23129, 2, 2880.0, short_message(56'h2e55b9d3172ee4));
    part_split(23417, 2, 2528.0, short_message(56'h5813219de3c41c), '{0, 39}, '{0.55, 0.55});
    part_send(23997, 2, 2432.0, short_message(56'h47cebfcb88b00c));
    part_send(24634, 2, 2688.0, short_message(56'h5fa95511aa6c3a));
    part_split(24962, 2, 2400.0, short_message(56'h5f4c32f5d8f914), '{8, 21, 30, 43},
               '{0.55, 0.55, 0.55, 0.55});
    part_send(25723, 2, 640.0, short_message(56'h11ed30e7c19bde));
    part_send(26079, 2, 1791.0, long_message(112'h8c31691f0df1a98c6d4b0309350e));
    part_send(26395, 2, 1440.0, short_message(56'h58c8ed4def0576));
    part_send(26907, 2, 928.0, long_message(112'h8dc8b541bb580254ceb479629826));
  endfunction

  // 3d: a candidate three samples early is granted in place of the message's
  function automatic void part_early_start();
    part_case("3d", 1'b0, 32'h1, 2, 1, 12113, 12113);
    part_send(8137, 1, 1792.0, short_message(56'h5ebb1a009eadb8));
    part_send(8636, 1, 2944.0, long_message(112'h8e260214089d12e24423d0bb5cf6));
    part_send(9686, 1, 2528.0, long_message(112'h8e614c1e8ca10de9b50c3ee4a715));
    part_send(10513, 1, 1728.0, short_message(56'h5c2e43b22098c7));
    part_send(10775, 1, 2976.0, long_message(112'hcf363b726b3a10b972612aa6bcb3));
    part_split(11578, 1, 1024.0, short_message(56'h583393399bd05e), '{0, 6, 17, 25, 33, 40, 50},
               '{0.55, 0.55, 0.55, 0.55, 0.55, 0.55, 0.55});
    part_send(12113, 1, 2784.0, short_message(56'h5a435997319694));
  endfunction

  // 3j: 3548 is alone in the air, but its slot opens behind a detection of
  // no message at 3080, made of the data pulses of 2255 and 2825. That slot
  // lies 93 chips and 3 samples before 3548, takes its pulses as its own and
  // keeps a tracked amplitude near 780, so 3548's residuals stay at or below
  // zero and its slot decodes 58bc92a6c810ec shifted right by one bit
  function automatic void part_alone_behind_no_message();
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case("3j", 1'b1, 32'h1, 10, 2, 3548, 1374);
    part_detection(32'd10, 32'd735);
    part_send(995, 2, 1632.0, long_message(112'h88f65f39337b5f8816d606328012));

    // 995's pulses add to the preamble of 1374 in sector 2, so that copy is
    // the stronger detection and carries the record
    levels = '{0.0, 1472.0, 1277.0, 0.0};
    part_clean(share);
    part_message("5ea1c813b0b0de in sectors 1 and 2", 1374, short_message(56'h5ea1c813b0b0de), levels, 2, 1, share);

    part_send(1698, 2, 1600.0, long_message(112'h8998de1304c1ce42af08af6b612a));
    single_sector(2, 2400.0, levels);
    part_chip_shares(2255, levels, 2, long_message(112'h8c4653c1715b251c67bd2f90528c), '{10, 40, 62, 90},
                     '{544, 448, 504, 560}, '{480, 576, 528, 464});
    part_send(2825, 2, 1248.0, short_message(56'h5d99959c188c00));
    part_send(3548, 2, 672.0, short_message(56'h58bc92a6c810ec));
  endfunction

  // 3k: 5df74d29799454 nine samples after 5c04b8aa29006f, outside
  // DUP_WINDOW but within TAKEOVER_WINDOW, and more than twice as strong.
  // Both are sent, and each must leave its own record with no bit flipped
  function automatic void part_stronger_nine_samples_later();
    part_case("3k", 1'b1, 32'h1, 4, 1, 504, -1);
    part_send(212, 1, 2784.0, long_message(112'h897e51dcec951fc0f545120ac2da));
    part_send(495, 1, 1088.0, short_message(56'h5c04b8aa29006f));
    part_send(504, 1, 2496.0, short_message(56'h5df74d29799454));
    part_count(RECORDS_CORRECTED, 0);
    part_record_count(3);
  endfunction

  // 3l: the traffic of 3k with 5c04b8aa29006f 57 chips after
  // 897e51dcec951fc0f545120ac2da, on its chip grid, and 5df74d29799454
  // seven samples later, outside DUP_WINDOW but within TAKEOVER_WINDOW, and
  // more than twice as strong. All three are sent, and each must leave its
  // own record with no bit flipped
  function automatic void part_stronger_on_grid();
    part_case("3l", 1'b1, 32'h1, 4, 1, 508, -1);
    part_send(216, 1, 2784.0, long_message(112'h897e51dcec951fc0f545120ac2da));
    part_send(501, 1, 1088.0, short_message(56'h5c04b8aa29006f));
    part_send(508, 1, 2496.0, short_message(56'h5df74d29799454));
    part_count(DUPLICATES, 0);
    part_count(RECORDS_CORRECTED, 0);
    part_record_count(3);
  endfunction

  // 3m: two 112-bit squitters in sector 3, at 1,024 and 576 a sample, whose
  // pulses start 0.293 of a sample after set 8042 and 0.613 after set 9085.
  // Set 9086 lies one sample before the first's chip grid. Both must leave
  // their records with no bit flipped, each stamped with the set of its
  // first partial or first full preamble sample. The case waits from the
  // end of the second, because either's data can open slots of no message
  // until then
  function automatic void part_between_samples();
    part_case("3m", 1'b0, 32'h1, 4, 4, 9085 + LONG_SAMPLES, -1);
    part_send(8042, 3, 1024.0, long_message(112'h892d52e61ac66febda58bafc82e6));
    part_fraction(0.293);
    part_send(9085, 3, 576.0, long_message(112'h93c80d8aa252864dc9106ab9be05));
    part_fraction(0.613);
    part_count(RECORDS_CORRECTED, 0);
    part_record_count(2);
  endfunction

  // 1c: the squitter of 1a with sector 0's copy the weakest and sector 1's
  // the strongest. Sector 0's detection is granted two cycles after sector
  // 1's, before that slot's amplitude is in the slot table, so a weak
  // message in the same slot first leaves a low amplitude there
  function automatic void part_strongest_copy();
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case("1c", 1'b0, 32'h1, 4, 4, 3400, 3400);
    part_send(2300, 1, 1600.0, make_df11(3'd5, 24'h1C0001));
    part_send(2310, 0, 9600.0, make_df11(3'd5, 24'h1C0002));
    levels = '{9600.0, 19200.0, 0.0, 17600.0};
    part_clean(share);
    part_message("the squitter in three sectors", 3400, long_message(112'hf112c15f4d1c395823c2db1ab0cc), levels, 1,
                 1, share);
    part_count(DETECTIONS, 5);
    part_count(SHADOWS, 2);
    part_count(RELEASED, 3);
  endfunction

  // 1d: X at one level in sectors 1 and 3, which are never compared, so both
  // open as carriers, sector 3's first after a lone squitter in sector 2.
  // Y, weaker and one sample later in sector 0, joins both groups, and the
  // record stays with the lower slot, sector 1's
  function automatic void part_equal_carriers();
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case("1d", 1'b0, 32'h1, 4, 4, 5301, 5300);
    part_send(5200, 2, 2000.0, make_df11(3'd5, 24'h1D0001));
    part_clean(share);
    levels = '{0.0, 12000.0, 0.0, 12000.0};
    part_message("X", 5300, make_df17(3'd5, 24'h1D0002, 56'h58_2468_ACE1_3579), levels, 1, 1, share);
    levels = '{6000.0, 0.0, 0.0, 0.0};
    part_message("Y, one sample after X", 5301, make_df17(3'd5, 24'h1D0003, 56'h58_9753_1ECA_8642), levels, 0, 0,
                 share);
    part_count(DETECTIONS, 4);
    part_count(SHADOWS, 2);
    part_count(RELEASED, 2);
  endfunction

  // 1e: 56-bit squitters in sector 0, each a little weaker than the one
  // before and starting as it ends, open at lags 0 to 17, because a
  // draining slot counts among the stronger ones. R, weaker again, would
  // take lag 18 and is rejected, and its copy in sector 1, granted in the
  // next cycle after a lone squitter in sector 2, opens as a carrier
  function automatic void part_rejected_copy();
    real levels [SECTORS];
    real share [LONG_BITS];
    longint first;
    longint rejected;

    first = 10750;
    rejected = first + 18 * 645;
    part_case("1e", 1'b0, 32'h1, 4, 4, rejected, rejected);
    for (int k = 0; k < 18; k++) begin
      part_send(first + 645 * k, 0, 4000.0 - 100.0 * k, make_df11(3'd5, 24'h1E0001 + 24'(k)));
    end
    part_send(rejected - 100, 2, 2000.0, make_df11(3'd5, 24'h1E0100));
    levels = '{2000.0, 1600.0, 0.0, 0.0};
    part_clean(share);
    part_message("R, rejected in sector 0", rejected, make_df11(3'd5, 24'h1E0200), levels, 1, 1, share);
    part_count(DETECTIONS, 21);
    part_count(LAG_REJECTS, 1);
    part_count(SHADOWS, 0);
    part_count(RELEASED, 20);
  endfunction

  // 3e: two slots of no message with DELIVER_FAILED set. A preamble on
  // silence decodes the all-zero word, and one with a lone pulse in bit 3 a
  // word that fails the CRC. Neither may leave a record, and both count as
  // failed
  function automatic void part_no_message(longint first);
    part_case("3e", 1'b0, 32'h3, 4, 4, first + 40, -1);
    part_send(first, 0, 3000.0, make_df11(3'd5, 24'h3E0001));
    part_preamble(first + 20, 1, 3000.0);
    part_preamble(first + 40, 2, 3000.0);
    part_pulse(first + 40 + CHIP_SAMPLES * (PREAMBLE_CHIPS + 2 * 3), 2, 3000.0);
    part_count(DETECTIONS, 3);
    part_count(RELEASED, 3);
    part_count(RECORDS_OK, 1);
    part_count(RECORDS_FAILED, 2);
  endfunction

  // 3f: W, a 56-bit squitter, under Y, nine times stronger and 60 samples
  // later on W's chip grid, in each sector. Y's preamble is 21% high, so its
  // tracked amplitude is about 10% high, and wherever a bit of W equals the
  // bit of Y over it the over-subtraction leaves both of W's chips within an
  // eighth of a pulse of zero. Their raw energy holds W's pulse, so W counts
  // none of those bits empty and must leave its record. The pairs agree in
  // 22, 27, 30 and 33 of W's 50 bits under Y, so a count of residuals near
  // zero with a limit of 28 would drop two of them
  function automatic void part_weak_under_strong(string name, longint first, logic [55:0] weaker [SECTORS],
                                                 logic [111:0] stronger [SECTORS]);
    part_case(name, 1'b0, 32'h1, 4, 4, first + 13 * (SECTORS - 1) + 60, -1);
    for (int s = 0; s < SECTORS; s++) begin
      part_send(first + 13 * s, s, 1600.0, short_message(weaker[s]));
      part_send(first + 13 * s + 60, s, 14400.0, long_message(stronger[s]));
      part_preamble_gain(1.21);
    end
    part_count(DETECTIONS, 2 * SECTORS);
    part_count(RELEASED, 2 * SECTORS);
    part_count(RECORDS_FAILED, 0);
    part_record_count(2 * SECTORS);
  endfunction

  // 3g: a preamble on silence at 2,000 and one at 1,000 behind it, in each
  // sector, with DELIVER_FAILED set. The second lies 5q + r samples behind
  // the first, with q odd and r from 0 to 2 or q even and r 3 or 4, so the
  // first slot's pulses, decided on silence, fall on its chips and leave
  // its residuals below zero. Its raw energy is silence, so it counts its
  // bits empty all the same. Neither slot may leave a record, and each
  // counts as failed
  function automatic void part_no_message_behind(string name, longint first, int offsets [SECTORS]);
    int latest;

    latest = 0;
    foreach (offsets[s]) begin
      latest = 3 * s + offsets[s] > latest ? 3 * s + offsets[s] : latest;
    end
    part_case(name, 1'b0, 32'h3, 4, 4, first + latest, -1);
    for (int s = 0; s < SECTORS; s++) begin
      part_preamble(first + 3 * s, s, 2000.0);
      part_preamble(first + 3 * s + offsets[s], s, 1000.0);
    end
    part_count(DETECTIONS, 2 * SECTORS);
    part_count(RELEASED, 2 * SECTORS);
    part_count(RECORDS_OK, 0);
    part_count(RECORDS_CORRECTED, 0);
    part_count(RECORDS_FAILED, 2 * SECTORS);
    part_record_count(0);
  endfunction

  // a 56-bit codeword from its first 32 bits, and a 112-bit one whose bits
  // 0 to 49 are the first one's bits 6 to 55, followed by 38 given bits
  function automatic void chip_grid_pair(logic [31:0] weaker_data, logic [37:0] stronger_data, output message_t weaker,
                                         output message_t stronger);
    weaker = seal(put_field('0, 0, 32, 64'(weaker_data)), SHORT_BITS);
    stronger = '0;
    stronger[0:49] = weaker[6:55];
    stronger = seal(put_field(stronger, 50, 38, 64'(stronger_data)), LONG_BITS);
  endfunction

  // 3h: W, a 56-bit squitter, under Y, 60 samples later on its chip grid, in
  // each sector. W's bits 6 to 55 are Y's bits 0 to 49, so every pulse of W
  // under Y falls in a chip of a pulse of Y. Y's preamble is 1.7 dB above its
  // data, and its amplitude is taken 0.89 of W's pulse above its data
  // pulses, so both of W's chips in each of those 50 bits lie within an
  // eighth of a pulse of zero once Y is subtracted. W's bits 1 and 2 are 0,
  // because Y's last two preamble pulses, about a pulse of W above Y's
  // amplitude, fall in their second chips. W still decodes, and both must
  // leave their records with no bit flipped
  function automatic void part_weak_on_every_pulse(longint first, logic [31:0] weaker_data [SECTORS],
                                                   logic [37:0] stronger_data [SECTORS]);
    message_t weaker;
    message_t stronger;

    part_case("3h", 1'b0, 32'h1, 4, 4, first + 13 * (SECTORS - 1) + 60, -1);
    for (int s = 0; s < SECTORS; s++) begin
      chip_grid_pair(weaker_data[s], stronger_data[s], weaker, stronger);
      part_send(first + 13 * s, s, 1600.0, weaker);
      part_send(first + 13 * s + 60, s, 14395.0, stronger);
      part_preamble_gain(17424.0 / 14395.0);
    end
    part_count(DETECTIONS, 2 * SECTORS);
    part_count(RELEASED, 2 * SECTORS);
    part_count(RECORDS_OK, 2 * SECTORS);
    part_count(RECORDS_CORRECTED, 0);
    part_count(RECORDS_FAILED, 0);
    part_record_count(2 * SECTORS);
  endfunction

  // 3i: traffic up to four deep in sector 0, with DELIVER_FAILED set and
  // FLAG_FRACTION 7. Detections of no message open slots at 35394 and at
  // 35470 under the messages at 34404 and 35250. The second is stronger and
  // 15 chips and a sample later, and the first, under its pulses, decodes a
  // word one flagged bit from the all-zero word. No record of a message not
  // sent may leave marked correct, and six of the messages must leave
  // theirs. The others, weaker than a message over them, within 1 dB of one
  // or after the slots of no message, are not judged
  function automatic void part_quiet_under_pulses();
    real levels [SECTORS];

    part_case("3i", 1'b0, 32'h3, 7, 6, 36779, -1);
    part_send(30766, 0, 544.0, long_message(112'h8852daff3513efcffa6edfff4e71));
    part_unjudged();
    part_send(31281, 0, 2240.0, long_message(112'h8fb69ca9ff81c19a4b51f8a2b26c));
    part_send(31957, 0, 2240.0, short_message(56'h5a2585b80190a7));
    levels = '{279.0, 544.0, 0.0, 0.0};
    part_chip_shares(32261, levels, 1, short_message(56'h2f603590d34f9d), '{14, 34}, '{512, 448}, '{512, 576});
    part_send(32310, 0, 1888.0, long_message(112'hfa614f8d052916280448cb853c91));
    single_sector(0, 288.0, levels);
    part_chip_shares(33039, levels, 0, short_message(56'h5ae10af3097ae6), '{3, 10, 18, 28, 35, 50},
                     '{512, 464, 504, 480, 576, 488}, '{512, 560, 528, 544, 448, 536});
    part_unjudged();
    part_send(33638, 0, 1440.0, short_message(56'h5ff606753e63c3));
    part_send(34160, 0, 448.0, short_message(56'h6b226eb6ed1db9));
    part_unjudged();
    single_sector(0, 2336.0, levels);
    part_chip_shares(34404, levels, 0, long_message(112'h8c811c45944a1c684f04bafe191e), '{11, 17, 31, 60, 94},
                     '{496, 536, 464, 512, 496}, '{528, 488, 560, 520, 528});
    levels = '{2592.0, 1225.0, 0.0, 0.0};
    part_chip_shares(35250, levels, 0, short_message(56'h5c13825e621e4f), '{9, 15, 24, 37, 46},
                     '{448, 536, 504, 520, 496}, '{576, 488, 520, 512, 528});
    part_unjudged();
    single_sector(0, 2048.0, levels);
    part_chip_shares(36030, levels, 0, long_message(112'h8be49cd7c3c3b87eee6b4effa40a), '{28, 54, 63, 92},
                     '{488, 544, 488, 464}, '{536, 480, 536, 560});
    part_unjudged();
    part_send(36779, 0, 2848.0, short_message(56'h5a77256f716516));
    part_unjudged();
  endfunction

  // 1f: X in sectors m and m + 2, which are never compared, and Y one sample
  // later in m + 1 and m + 3. Both copies of Y meet both carriers of X. The
  // second is granted in the next cycle, so its P1 reads the two carriers
  // before the first's roles are written, and its P2 counts them as one
  // group once it takes the first's new carrier. In the second form Y's
  // copy in m + 3 is the strongest detection and carries the record
  function automatic void part_distinct_carriers(longint first, int sector, bit strong_copy);
    real levels [SECTORS];
    real share [LONG_BITS];
    int shadows [$];

    part_case(strong_copy ? "1f with Y strongest" : "1f", 1'b0, 32'h1, 4, 4, first + 1, strong_copy ? first + 1 : first);
    part_clean(share);
    for (int s = 0; s < SECTORS; s++) begin
      levels[s] = 0.0;
    end
    levels[sector] = 32000.0;
    levels[(sector + 2) % SECTORS] = 25600.0;
    part_message("X", first, make_df17(3'd5, 24'h1F0001 + 24'(sector), 56'h58_1357_9BDF_0246), levels, sector,
                 strong_copy ? 0 : 1, share);
    for (int s = 0; s < SECTORS; s++) begin
      levels[s] = 0.0;
    end
    levels[(sector + 1) % SECTORS] = 16000.0;
    levels[(sector + 3) % SECTORS] = strong_copy ? 48000.0 : 19200.0;
    part_message("Y, one sample after X", first + 1, make_df17(3'd5, 24'h1F0011 + 24'(sector), 56'h58_8ACE_0135_79BD),
                 levels, (sector + 3) % SECTORS, strong_copy ? 1 : 0, share);
    part_count(DETECTIONS, 4);
    part_count(SHADOWS, 3);
    part_count(RELEASED, 1);
    part_record_count(1);
    for (int s = 1; s < SECTORS; s++) begin
      shadows.push_back((sector + s + (strong_copy ? 3 : 0)) % SECTORS);
    end
    part_view(first + 400, '{0, 1, 2, 3}, shadows);
  endfunction

  // 1g: one squitter at one level in sectors 0 to count - 1 after a lead in
  // sector 0, so the grants come in the order 1, 2, 0. Sector 0's copy,
  // granted last, takes the record as the lower slot
  function automatic void part_tie_order(longint first, int count);
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case(count == 3 ? "1g" : "1g in sectors 0 and 1", 1'b0, 32'h1, 4, 4, first + 1083, first + 1083);
    part_send(first, 0, 9600.0, make_df11(3'd5, 24'h170001 + 24'(count)));
    part_clean(share);
    for (int s = 0; s < SECTORS; s++) begin
      levels[s] = s < count ? 19200.0 : 0.0;
    end
    part_message("the squitter at one level", first + 1083,
                 make_df17(3'd5, 24'h170011 + 24'(count), 56'h58_0F1E_2D3C_4B5A), levels, 0, 1, share);
    part_count(DETECTIONS, count + 1);
    part_count(SHADOWS, count - 1);
    part_count(RELEASED, 2);
    part_record_count(2);
  endfunction

  // 1h: a 56-bit squitter at 48,000 leaves its amplitude in slot 0 of sector
  // 1, and after a lead in sector 0 the squitter of 1a opens there. Sector
  // 0's copy is granted two cycles after sector 1's, so its P1 falls in the
  // cycle in which that slot's new amplitude is being written
  function automatic void part_stale_amplitude(longint first);
    real levels [SECTORS];
    real share [LONG_BITS];

    part_case("1h", 1'b0, 32'h1, 4, 4, first + 1103, first + 1103);
    part_send(first, 1, 48000.0, make_df11(3'd5, 24'h180001));
    part_send(first + 20, 0, 9600.0, make_df11(3'd5, 24'h180002));
    levels = '{32000.0, 19200.0, 0.0, 17600.0};
    part_clean(share);
    part_message("the squitter in three sectors", first + 1103, long_message(112'hf112c15f4d1c395823c2db1ab0cc), levels,
                 0, 1, share);
    part_amplitude();
    part_count(DETECTIONS, 5);
    part_count(SHADOWS, 2);
    part_count(RELEASED, 3);
    part_record_count(3);
  endfunction

  // a core reset brings the time base to zero
  task automatic part_epoch();
    longint released;

    noise_max = 0;
    pulse_reset(1'b1, 1'b0, 1'b0, 1'b0, 400.0);
    released = adc_edges;
    release_order_known = 1'b0;
    wait_sets(4);
    calibrate();
    checks++;
    if (released + timebase_offset < -3 || released + timebase_offset > 3) begin
      fail($sformatf("bench set %0d at the end of the core reset is block set %0d", released, released + timebase_offset));
    end
  endtask

  // the block idle, the registers set and the counters cleared, then the
  // inputs of the case
  task automatic part_begin(part_case_t entry, int last_input);
    logic [11:0] idle [6];
    logic [11:0] setting [6];
    logic [31:0] values [6];
    logic [31:0] value;
    logic [31:0] timestamp;
    logic [1:0] response;
    longint edge_index;
    int id;
    part_input_t input_entry;

    part = entry.name;
    part_records.delete();
    part_ids.delete();
    part_of.delete();
    part_silent.delete();
    idle = '{SLOT_OPEN, STATUS, NOISE_BASE, NOISE_BASE + 12'd4, NOISE_BASE + 12'd8, NOISE_BASE + 12'd12};
    foreach (idle[k]) begin
      read_register(idle[k], value);
      expect_equal($sformatf("%s: 0x%03h before the case", part, idle[k]), value, 0);
    end
    setting = '{CTRL, DET_RATIO, DET_MIN, FLAG_FRACTION, DUP_WINDOW, CLEAR};
    values[0] = entry.control;
    values[1] = entry.det_ratio;
    values[2] = entry.det_min;
    values[3] = 32'(entry.flag_fraction);
    values[4] = 32'(entry.dup_window);
    values[5] = 32'h7;
    foreach (setting[k]) begin
      write_register(setting[k], values[k]);
    end
    record_deliver_failed = entry.control[1];
    for (int k = 0; k < 5; k++) begin
      read_register(setting[k], value);
      expect_equal($sformatf("%s: 0x%03h for the case", part, setting[k]), value, values[k]);
    end

    // TIMESTAMP read as calibrate reads it
    @(posedge clk_adc);
    edge_index = adc_edges;
    #44;
    ctl_edge();
    axil_read(TIMESTAMP, timestamp, response);
    expect_equal($sformatf("%s: TIMESTAMP read in its window", part), read_accepted_set, edge_index);
    expect_equal($sformatf("%s: TIMESTAMP", part), timestamp, edge_index - 2 + timebase_offset);

    part_scoring = 1'b1;
    for (int k = entry.first_input; k < last_input; k++) begin
      input_entry = part_inputs[k];
      if (block_set() + 10 > input_entry.first) begin
        fail($sformatf("%s: input at set %0d added at set %0d", part, input_entry.first, block_set()));
      end
      if (!input_entry.pulse && syndrome_of(input_entry.bits, length_of(input_entry.bits)) != 0) begin
        fail($sformatf("%s: input %s is no codeword", part, input_entry.name));
      end
      id = add_squitter(input_entry.first - timebase_offset, input_entry.fraction, 0.0, input_entry.bits, -1,
                        input_entry.levels);
      if (input_entry.chips > 0) begin
        sq_chips[id] = input_entry.chips;
      end
      if (input_entry.silent) begin
        part_silent.push_back(k);
      end
      if (input_entry.pulse) begin
        continue;
      end
      for (int chip = 0; chip < PREAMBLE_CHIPS; chip++) begin
        sq_level[id][chip] *= input_entry.preamble_gain;
      end
      for (int b = 0; b < LONG_BITS; b++) begin
        if (input_entry.share[b] != 1.0 || input_entry.other[b] != 0.0) begin
          sq_level[id][PREAMBLE_CHIPS + 2 * b] = input_entry.bits[b] ? input_entry.share[b] : input_entry.other[b];
          sq_level[id][PREAMBLE_CHIPS + 2 * b + 1] = input_entry.bits[b] ? input_entry.other[b] : input_entry.share[b];
        end
      end
      sq_floored[id] = input_entry.floored;
      part_ids.push_back(id);
      part_of[id] = k;
    end
  endtask

  // waits until every slot of the case has left, then judges its records
  task automatic part_end(part_case_t entry, int index);
    logic [11:0] idle [2];
    logic [31:0] value;
    longint settled;
    longint deadline;
    bit busy;
    int sum;
    int count;
    string seen;

    // the slot view while the case's slots are open
    if (entry.view_at >= 0) begin
      if (block_set() < entry.view_at) begin
        wait_sets(int'(entry.view_at - block_set()));
      end
      read_register(SLOT_OPEN, value);
      expect_equal($sformatf("%s: SLOT_OPEN at set %0d", part, block_set()), value, entry.view_open);
      read_register(SLOT_SHADOW, value);
      expect_equal($sformatf("%s: SLOT_SHADOW at set %0d", part, block_set()), value, entry.view_shadow);
    end

    settled = entry.last + LONG_SAMPLES + RELEASE_LAG + 100;
    if (block_set() < settled) begin
      wait_sets(int'(settled - block_set()));
    end
    idle = '{SLOT_OPEN, STATUS};
    deadline = longint'($realtime) + 200_000;
    busy = 1'b1;
    while (busy && longint'($realtime) < deadline) begin
      busy = 1'b0;
      foreach (idle[k]) begin
        read_register(idle[k], value);
        busy |= value != 0;
      end
      if (busy) begin
        wait_sets(10);
      end
    end
    if (busy) begin
      fail($sformatf("%s: slots, store or FIFO still busy at set %0d", part, block_set()));
    end
    wait_sets(2);
    part_scoring = 1'b0;
    foreach (part_records[r]) begin
      $display("%s out: %s", part, part_record(part_records[r]));
    end

    // every message leaves as often as the case says, at its own start
    foreach (part_ids[k]) begin
      part_input_t sent;
      int id;
      longint stamp;

      id = part_ids[k];
      sent = part_inputs[part_of[id]];
      count = 0;
      seen = "";
      foreach (part_records[r]) begin
        if (part_records[r].crc_ok && part_records[r].bits == sent.bits) begin
          count++;
          seen = {seen, "; ", part_record(part_records[r])};
        end
      end
      if (count == 0) begin
        foreach (part_records[r]) begin
          if (longint'(part_records[r].timestamp) >= sent.first - 8 && longint'(part_records[r].timestamp) <= sent.first + 8) begin
            seen = {seen, "; near its start: ", part_record(part_records[r])};
          end
        end
      end
      checks += sent.leaves >= 0;
      if (sent.leaves >= 0 && count != sent.leaves) begin
        fail($sformatf("%s: %s (set %0d) left CRC correct %0d times, expected %0d%s", part, sent.name, sent.first, count,
                       sent.leaves, seen));
      end
      foreach (part_records[r]) begin
        if (sent.leaves == 1 && count == 1 && part_records[r].crc_ok && part_records[r].bits == sent.bits) begin
          if (sent.fraction == 0.0) begin
            expect_equal($sformatf("%s: timestamp of %s", part, sent.name), part_records[r].timestamp, sent.first);
          end else begin
            stamp = longint'(part_records[r].timestamp);
            checks++;
            if (stamp != sent.first && stamp != sent.first + 1) begin
              fail($sformatf("%s: timestamp of %s, expected %0d or %0d, seen %0d", part, sent.name, sent.first,
                             sent.first + 1, stamp));
            end
          end
          expect_equal($sformatf("%s: sector of %s", part, sent.name), part_records[r].sector, sent.sector);
          if (sent.amplitude) begin
            set_amplitude_bounds(id, sent.sector, sq_start[id]);
            checks++;
            if (part_records[r].amplitude < ex_amplitude_low[id] || part_records[r].amplitude > ex_amplitude_high[id]) begin
              fail($sformatf("%s: amplitude of %s %0d, expected %0d to %0d", part, sent.name, part_records[r].amplitude,
                             ex_amplitude_low[id], ex_amplitude_high[id]));
            end
          end
        end
      end
    end

    if (entry.records >= 0) begin
      expect_equal($sformatf("%s: records", part), part_records.size(), entry.records);
    end

    // no record marked CRC correct of a message that was not sent
    foreach (part_records[r]) begin
      bit known;

      known = 1'b0;
      foreach (part_ids[k]) begin
        known |= part_records[r].bits == part_inputs[part_of[part_ids[k]]].bits;
      end
      checks++;
      if (part_records[r].crc_ok && !known) begin
        fail($sformatf("%s: record marked CRC correct of no message sent: %s", part, part_record(part_records[r])));
      end
    end

    // one record at the timestamp of a message seen in several sectors
    if (entry.single_at >= 0) begin
      count = 0;
      seen = "";
      foreach (part_records[r]) begin
        if (longint'(part_records[r].timestamp) == entry.single_at) begin
          count++;
          seen = {seen, "; ", part_record(part_records[r])};
        end
      end
      checks++;
      if (count != 1) begin
        fail($sformatf("%s: %0d records with timestamp %0d, expected one%s", part, count, entry.single_at, seen));
      end
    end

    // no record of a slot of no message, marked correct or not
    foreach (part_silent[k]) begin
      part_input_t empty_input;

      empty_input = part_inputs[part_silent[k]];
      count = 0;
      seen = "";
      foreach (part_records[r]) begin
        if (part_records[r].sector == empty_input.sector && longint'(part_records[r].timestamp) >= empty_input.first - 8
            && longint'(part_records[r].timestamp) <= empty_input.first + 8) begin
          count++;
          seen = {seen, "; ", part_record(part_records[r])};
        end
      end
      checks++;
      if (count != 0) begin
        fail($sformatf("%s: %0d records of %s at set %0d in sector %0d%s", part, count, empty_input.name,
                       empty_input.first, empty_input.sector, seen));
      end
    end

    // every granted detection has one outcome
    read_counters();
    $display("%s counters: detections %0d duplicates %0d shadows %0d no_slot %0d lag_rejects %0d released %0d ok %0d corrected %0d failed %0d",
             part, counter_value(DETECTIONS), counter_value(DUPLICATES), counter_value(SHADOWS), counter_value(NO_SLOT),
             counter_value(LAG_REJECTS), counter_value(RELEASED), counter_value(RECORDS_OK),
             counter_value(RECORDS_CORRECTED), counter_value(RECORDS_FAILED));
    sum = counter_value(DUPLICATES) + counter_value(NO_SLOT) + counter_value(LAG_REJECTS) + counter_value(RELEASED)
        + counter_value(SHADOWS);
    expect_equal($sformatf("%s: DETECTIONS against DUPLICATES + NO_SLOT + LAG_REJECTS + RELEASED + SHADOWS (%0d + %0d + %0d + %0d + %0d)",
                           part, counter_value(DUPLICATES), counter_value(NO_SLOT), counter_value(LAG_REJECTS),
                           counter_value(RELEASED), counter_value(SHADOWS)), counter_value(DETECTIONS), sum);

    // every released message is counted once more, as dropped or as a record
    sum = counter_value(STORE_DROPS) + counter_value(RECORDS_OK) + counter_value(RECORDS_CORRECTED)
        + counter_value(RECORDS_FAILED);
    expect_equal($sformatf("%s: RELEASED against STORE_DROPS + RECORDS_OK + RECORDS_CORRECTED + RECORDS_FAILED (%0d + %0d + %0d + %0d)",
                           part, counter_value(STORE_DROPS), counter_value(RECORDS_OK), counter_value(RECORDS_CORRECTED),
                           counter_value(RECORDS_FAILED)), counter_value(RELEASED), sum);
    read_register(STICKY, value);
    expect_equal($sformatf("%s: STICKY lag limit bit with LAG_REJECTS at %0d", part, counter_value(LAG_REJECTS)),
                 value[STICKY_LAG_LIMIT], counter_value(LAG_REJECTS) != 0);
    foreach (part_counts[k]) begin
      if (part_counts[k].case_index == index) begin
        expect_equal($sformatf("%s: %s", part, counter_name(part_counts[k].counter)),
                     counter_value(part_counts[k].counter), part_counts[k].value);
      end
    end
    part = "";
  endtask

  task automatic case_resolution();
    int last_input;

    part_three_sectors(0, 0);
    part_stale_amplitude(2975);
    part_no_message_behind("3g", 5860, '{85, 93, 107, 124});
    part_early_start();
    part_three_sectors(1, 13800);
    part_weak_under_strong("3f", 16775, '{56'h5d111f4e0d34e2, 56'h5ddb15978f548a, 56'h5d27837716c274, 56'h5da2aabc7d7bcb},
                           '{112'h8d582600eeee3169ca47e715ade5, 112'h8de437ea49346a9a4130c78fbfbc,
                             112'h8d746f250b9f15bbd6b49eab9116, 112'h8d8b0fff5e5e4494071dba6d2adf});
    part_no_message(18655);
    part_zero_word();
    part_weak_on_every_pulse(28947, '{32'h166dff3a, 32'h13d1e9e3, 32'h0707759b, 32'h06746772},
                             '{38'h2fd50b6bc4, 38'h0ded2ef1c1, 38'h2c4d99d19c, 38'h1f3ce0216c});
    part_quiet_under_pulses();
    part_lag_push();
    part_three_sectors(3, 3300);
    part_second_copy(4);
    part_distinct_carriers(10760, 1, 1'b0);
    part_distinct_carriers(12540, 2, 1'b1);
    part_tie_order(14320, 3);
    part_tie_order(17180, 2);
    part_three_sectors(2, 19935);
    part_shifted();
    part_strongest_copy();
    part_equal_carriers();
    part_second_copy(8);
    part_rejected_copy();
    part_shadow_group(24140);
    part_alone_behind_no_message();
    part_between_samples();
    part_stronger_nine_samples_later();
    part_stronger_on_grid();

    foreach (part_cases[c]) begin
      if (part_cases[c].epoch) begin
        part_epoch();
      end
      last_input = c + 1 < part_cases.size() ? part_cases[c + 1].first_input : part_inputs.size();
      part_begin(part_cases[c], last_input);
      part_end(part_cases[c], c);
    end
  endtask

  // the cases run in a process of their own, because C++ compilers take
  // far longer over one coroutine that holds every case
  bit resolution_start;
  bit resolution_done;

  initial begin
    resolution_done = 1'b0;
    wait (resolution_start);
    case_resolution();
    resolution_done = 1'b1;
  end

  task automatic run_case();
    longint limit_ns;

    case (test_name)
      "workload": limit_ns = 3_000_000;
      "sustained": limit_ns = 2_000_000;
      "stream_reset": limit_ns = 4_000_000;
      "backpressure": limit_ns = 6_000_000;
      "resolution": limit_ns = 12_000_000;
      default: limit_ns = 3_000_000;
    endcase
    fork
      begin
        #(limit_ns * 1.0);
        $display("watchdog: %s still running at %0d ns", test_name, limit_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_block();
    case (test_name)
      "registers": case_registers();
      "overlap": case_overlap();
      "sectors": case_sectors();
      "release": case_release();
      "length": case_length();
      "stream_reset": case_stream_reset();
      "resets": case_resets();
      "backpressure": case_backpressure();
      "full_reset": case_full_reset();
      "workload": case_workload();
      "sustained": case_sustained();
      "resolution": begin
        resolution_start = 1'b1;
        wait (resolution_done);
      end
      default: fail($sformatf("no case named %s", test_name));
    endcase
    drain(100);
    expect_delivered("end of run");
    if (partial_packets > 0) begin
      $display("%0d packets cut by rst_sys_n", partial_packets);
    end
    finish();
  endtask

  initial begin
    errors = 0;
    checks = 0;
    judged = 1'b0;
    axil_quiet = 1'b0;
    squitters = 0;
    sink_mode = SINK_READY;
    sink_phase = 0;
    m_axis_tready = 1'b0;
    sink_handshakes = 0;
    packet_words = 0;
    partial_packets = 0;
    records_seen = 0;
    records_failed_seen = 0;
    failed_allowed_seen = 0;
    sequence_known = 1'b0;
    timebase_known = 1'b0;
    timebase_epoch = 0;
    record_deliver_failed = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    if (!$value$plusargs("noise=%d", noise_max)) noise_max = 8;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    adc_phase = 3.0 + real'((seed * 37) % 90) + 0.217;
    sys_phase = 1.0 + real'((seed * 13) % 9) + 0.391;
    run_case();
  end

endmodule
