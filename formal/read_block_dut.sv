// The part of homam_sqr under the read-block proof (formal/read_block.sv): the two clk_ctl reset synchronisers,
// the clk_core reset synchroniser and the control registers, connected as in the top level with test mode off.
module read_block_dut (
  input  logic        core_clock,
  input  logic        ctl_clock,
  input  logic        rst_core_n,
  input  logic        rst_ctl_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  output logic        s_axil_arready,
  output logic        core_reset_n
);
  logic ctl_reset_n;
  logic ctl_core_reset_n;

  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(0)) u_ctl_reset_sync (.clock(ctl_clock), .reset_in_n(rst_ctl_n),
    .test_mode(1'b0), .reset_out_n(ctl_reset_n));
  sqr_reset_sync #(.STAGES(2), .ASYNC_ASSERT(0)) u_ctl_core_reset_sync (.clock(ctl_clock), .reset_in_n(rst_core_n),
    .test_mode(1'b0), .reset_out_n(ctl_core_reset_n));
`ifdef BAD_CORE_RESET
  // a damaged design for the proof to fail on: the core samples the pin itself
  sqr_reset_sync #(.STAGES(1), .ASYNC_ASSERT(0)) u_core_reset_sync (.clock(core_clock), .reset_in_n(rst_core_n),
    .test_mode(1'b0), .reset_out_n(core_reset_n));
`else
  sqr_reset_sync #(.STAGES(1), .ASYNC_ASSERT(0)) u_core_reset_sync (.clock(core_clock),
    .reset_in_n(ctl_core_reset_n), .test_mode(1'b0), .reset_out_n(core_reset_n));
`endif

  /* verilator lint_off PINCONNECTEMPTY */
  sqr_regs u_regs (
    .clock(ctl_clock), .reset_n(ctl_reset_n), .core_reset_n(ctl_core_reset_n),
    .s_axil_awaddr, .s_axil_awvalid, .s_axil_awready(), .s_axil_wdata, .s_axil_wstrb, .s_axil_wvalid,
    .s_axil_wready(), .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready, .s_axil_araddr, .s_axil_arvalid,
    .s_axil_arready, .s_axil_rdata(), .s_axil_rresp(), .s_axil_rvalid(), .s_axil_rready,
    .ctrl_enable(), .ctrl_deliver_failed(), .det_ratio(), .det_min(), .flag_fraction(), .dup_window(),
    .clear_counters(), .clear_sticky(), .clear_round(),
    .counters('0), .sticky('0), .round_max('0), .timestamp('0), .noise_floor('0), .slot_open('0),
    .slot_shadow('0), .store_used('0), .fifo_used('0));
  /* verilator lint_on PINCONNECTEMPTY */
endmodule
