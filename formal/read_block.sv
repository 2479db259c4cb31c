// Proof: a read is not accepted at the first two clk_ctl edges after the core reset asserts
//
// The clk_core reset synchroniser takes its input from the clk_ctl copy of rst_core_n, which drops the control
// port's ready at once. When the core reset asserts, its clear reaches the core's counters and status, and from
// them the read data register's D pins; this proves that the register loads at neither of the first two clk_ctl
// edges after that clk_core edge, so the clear arcs from the core reset synchroniser to the read data have three
// clk_ctl periods (scripts/reset_arcs.tcl). The clocks are modelled as the specification states them: clk_ctl is
// clk_core divided by two, its rising edges on clk_core rising edges. Test mode is off. From an arbitrary state,
// rst_core_n and rst_ctl_n are held low for the first four clk_ctl periods, fewer than the power-up length that the
// Interface document asks (section Resets: 400 ns, 24 periods); after that both, like every other input, are free
// at every step.
module read_block (
  input wire        rst_core_n,
  input wire        rst_ctl_n,
  input wire [11:0] s_axil_awaddr,
  input wire        s_axil_awvalid,
  input wire [31:0] s_axil_wdata,
  input wire [3:0]  s_axil_wstrb,
  input wire        s_axil_wvalid,
  input wire        s_axil_bready,
  input wire [11:0] s_axil_araddr,
  input wire        s_axil_arvalid,
  input wire        s_axil_rready
);
  // one global step is half a clk_core period
  (* gclk *) wire step;
  reg [1:0] phase = 2'd0;
  always @(posedge step) phase <= phase + 2'd1;
  wire core_clock = phase[0];
  wire ctl_clock = phase[0] ^ phase[1];

  wire arready;
  wire core_reset_n;
  read_block_dut dut (
    .core_clock(core_clock), .ctl_clock(ctl_clock), .rst_core_n(rst_core_n), .rst_ctl_n(rst_ctl_n),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid), .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid), .s_axil_rready(s_axil_rready),
    .s_axil_arready(arready), .core_reset_n(core_reset_n));

  // power-up
  reg [4:0] steps = 5'd0;
  always @(posedge step) begin
    if (steps != 5'd31) steps <= steps + 5'd1;
  end
  always @(*) begin
    if (steps < 5'd16) assume (!rst_core_n && !rst_ctl_n);
  end

  // clk_ctl rising edges counted from the clk_core edge at which core_reset_n falls; a register loads at an
  // edge the value that its input had in the step before it
  reg started = 1'b0;
  reg past_core_reset_n;
  reg past_ctl_clock;
  reg past_read_accept;
  reg [1:0] edges_since = 2'd3;
  wire core_reset_falls = started && past_core_reset_n && !core_reset_n;
  wire ctl_rises = started && ctl_clock && !past_ctl_clock;
  always @(posedge step) begin
    started <= 1'b1;
    past_core_reset_n <= core_reset_n;
    past_ctl_clock <= ctl_clock;
    past_read_accept <= arready && s_axil_arvalid;
    if (core_reset_falls) begin
      edges_since <= 2'd0;
    end else if (ctl_rises && edges_since != 2'd3) begin
      edges_since <= edges_since + 2'd1;
    end
  end
  always @(*) begin
    if (ctl_rises && !core_reset_falls && edges_since < 2'd2) begin
      assert (!past_read_accept);
    end
    // the proof reaches the case that it is about: a read accepted at the third edge
    cover (ctl_rises && edges_since == 2'd2 && past_read_accept);
  end
endmodule
