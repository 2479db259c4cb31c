module scan_flush_tb;

  localparam int PORTS = 8;
  localparam int TAIL = 64;

  logic scan_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // The asynchronous reset synchronisers clear on the reset ports themselves, which test_mode does not
  // override, so the resets are held inactive for the whole shift.
  homam_sqr dut (
    .clk_core(1'b0),
    .clk_ctl(1'b0),
    .clk_adc(1'b0),
    .clk_sys(1'b0),
    .rst_core_n(1'b1),
    .rst_ctl_n(1'b1),
    .rst_adc_n(1'b1),
    .rst_sys_n(1'b1),
    .adc_mag0('0),
    .adc_mag1('0),
    .adc_mag2('0),
    .adc_mag3('0),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int chains;
  int traced[PORTS];
  int lockups[PORTS];
  bit inverted[PORTS];
  int observed[PORTS];
  int mismatches[PORTS];
  int first_mismatch[PORTS];
  int longest;

  // marker, four bits of chain number, then 0011 repeated
  function automatic bit pattern(int chain, int bit_index);
    if (bit_index == 0) begin
      return 1'b1;
    end
    if (bit_index <= 4) begin
      return chain[4 - bit_index];
    end
    return ((bit_index - 5) / 2) % 2 == 1;
  endfunction

  task automatic shift(input logic [PORTS-1:0] data, output logic [PORTS-1:0] seen);
    scan_in = data;
    #10;
    seen = scan_out;
    #10;
    scan_clk = 1'b1;
    #20;
    scan_clk = 1'b0;
  endtask

  task automatic compare(int chain, int cycle, bit expected, bit actual);
    if (actual !== (expected ^ inverted[chain])) begin
      if (mismatches[chain] == 0) begin
        first_mismatch[chain] = cycle;
      end
      mismatches[chain]++;
    end
  endtask

  initial begin
    string path;
    int file;
    int index;
    int fields;
    int failures;
    logic [PORTS-1:0] seen;
    logic [PORTS-1:0] data;

    // traced chains
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FLUSH FAIL: no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot open %s", path);
      $finish;
    end
    chains = 0;
    longest = 0;
    while (chains < PORTS) begin
      fields = $fscanf(file, "%d %d %d %d\n", index, traced[chains], inverted[chains], lockups[chains]);
      if (fields != 4) begin
        break;
      end
      if (index != chains) begin
        $display("SCAN FLUSH FAIL: chain %0d listed as %0d", chains, index);
        $finish;
      end
      longest = traced[chains] > longest ? traced[chains] : longest;
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $display("SCAN FLUSH FAIL: no chain in %s", path);
      $finish;
    end

    for (int chain = 0; chain < PORTS; chain++) begin
      observed[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // clear
    // The flops start from random values, so only the zeros that have passed a whole chain are compared.
    data = '0;
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      shift(data, seen);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= traced[chain]) begin
          compare(chain, cycle, 1'b0, seen[chain]);
        end
      end
    end

    // flush
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        data[chain] = pattern(chain, cycle);
      end
      shift(data, seen);
      for (int chain = 0; chain < chains; chain++) begin
        if (observed[chain] < 0 && (seen[chain] ^ inverted[chain]) == 1'b1) begin
          observed[chain] = cycle;
        end
        compare(chain, longest + 8 + cycle, cycle >= traced[chain] ? pattern(chain, cycle - traced[chain]) : 1'b0,
                seen[chain]);
      end
    end

    // results
    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (observed[chain] != traced[chain] || mismatches[chain] > 0) begin
        failures++;
        $display("chain %0d  length %0d  observed %0d  lockup latches %0d  mismatches %0d, first at shift %0d  FAIL",
                 chain, traced[chain], observed[chain], lockups[chain], mismatches[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d  length %0d  observed %0d  lockup latches %0d  bits compared %0d  PASS",
                 chain, traced[chain], observed[chain], lockups[chain], 2 * longest + 8 + TAIL - traced[chain]);
      end
    end
    $display("SCAN FLUSH %s: %0d chains, %0d failing", failures == 0 ? "PASS" : "FAIL", chains, failures);
    $finish;
  end

endmodule
