`timescale 1ns/1ps

module homam_sqr_fourstate_tb;

  logic        clk_core;
  logic        clk_ctl;
  logic        clk_adc;
  logic        clk_sys;
  logic        rst_core_n;
  logic        rst_ctl_n;
  logic        rst_adc_n;
  logic        rst_sys_n;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire         m_axis_tlast;
  wire  [7:0]  scan_out;

  integer faults;
  integer samples;
  reg judged;

  homam_sqr dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .clk_adc(clk_adc),
    .clk_sys(clk_sys),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .rst_adc_n(rst_adc_n),
    .rst_sys_n(rst_sys_n),
    .adc_mag0(16'd3),
    .adc_mag1(16'd5),
    .adc_mag2(16'd2),
    .adc_mag3(16'd4),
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
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clk_ctl toggles with every clk_core rising edge, in the same step
  initial begin
    clk_core = 1'b0;
    clk_ctl = 1'b0;
    forever begin
      #4.1665;
      clk_core = 1'b1;
      clk_ctl = !clk_ctl;
      #4.1665;
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_adc = 1'b0;
    #37.3;
    forever begin
      #50;
      clk_adc = !clk_adc;
    end
  end

  initial begin
    clk_sys = 1'b0;
    #2.9;
    forever begin
      #5;
      clk_sys = !clk_sys;
    end
  end

  // every control output, after the resets have acted
  always @(posedge clk_ctl) begin
    if (judged) begin
      samples = samples + 1;
      if (^{s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === 1'bx) begin
        faults = faults + 1;
        if (faults < 10) begin
          $display("%0.1f ns: AXI4-Lite ready or valid unknown: aw %b w %b ar %b b %b r %b", $realtime,
                   s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid);
        end
      end
      if (s_axil_bvalid === 1'b1 && ^s_axil_bresp === 1'bx) begin
        faults = faults + 1;
        $display("%0.1f ns: bresp unknown", $realtime);
      end
      if (s_axil_rvalid === 1'b1 && ^s_axil_rresp === 1'bx) begin
        faults = faults + 1;
        $display("%0.1f ns: rresp unknown", $realtime);
      end
    end
  end

  always @(posedge clk_sys) begin
    if (judged) begin
      if (^{m_axis_tvalid, m_axis_tlast} === 1'bx) begin
        faults = faults + 1;
        if (faults < 10) begin
          $display("%0.1f ns: m_axis_tvalid %b or m_axis_tlast %b unknown", $realtime, m_axis_tvalid, m_axis_tlast);
        end
      end
    end
  end

  task ctl_edge;
    begin
      @(posedge clk_ctl);
      #1;
    end
  endtask

  // one transfer each way, so the responses are seen too
  task read_id;
    integer cycle;
    begin
      ctl_edge;
      s_axil_araddr = 12'h000;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      cycle = 0;
      while (!(s_axil_rvalid === 1'b1) && cycle < 50) begin
        @(posedge clk_ctl);
        if (s_axil_arready === 1'b1) begin
          #1;
          s_axil_arvalid = 1'b0;
        end
        cycle = cycle + 1;
      end
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== 32'h5351_5201) begin
        faults = faults + 1;
        $display("%0.1f ns: ID read gave %h (rvalid %b)", $realtime, s_axil_rdata, s_axil_rvalid);
      end
      ctl_edge;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end
  endtask

  task write_ratio;
    integer cycle;
    begin
      ctl_edge;
      s_axil_awaddr = 12'h020;
      s_axil_wdata = 32'd12;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      cycle = 0;
      while (!(s_axil_bvalid === 1'b1) && cycle < 50) begin
        @(posedge clk_ctl);
        if (s_axil_awready === 1'b1) begin
          #1;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        cycle = cycle + 1;
      end
      if (s_axil_bvalid !== 1'b1) begin
        faults = faults + 1;
        $display("%0.1f ns: no write response", $realtime);
      end
      ctl_edge;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
    end
  endtask

  initial begin
    faults = 0;
    samples = 0;
    judged = 1'b0;
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_sys_n = 1'b0;
    s_axil_awaddr = 12'h000;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    m_axis_tready = 1'b1;

    // the least lengths of the Interface document, all together
    #400;
    ctl_edge;
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_sys_n = 1'b1;
    repeat (4) ctl_edge;
    judged = 1'b1;

    read_id;
    write_ratio;
    repeat (400) ctl_edge;

    if (faults == 0 && samples > 300) begin
      $display("FOURSTATE PASS: %0d clk_ctl cycles without an unknown control output", samples);
    end else begin
      $display("FOURSTATE FAIL: %0d faults in %0d clk_ctl cycles", faults, samples);
    end
    $finish;
  end

endmodule
