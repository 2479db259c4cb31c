module sqr_regs
  import sqr_pkg::*;
#(
  parameter int SLOTS = 32,
  parameter int SLOTS_PER_SECTOR = 8
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         core_reset_n,

  // address bits [1:0] and data bits above the widest register are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  s_axil_awaddr,
  input  logic                         s_axil_awvalid,
  output logic                         s_axil_awready,
  input  logic [31:0]                  s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                   s_axil_wstrb,
  input  logic                         s_axil_wvalid,
  output logic                         s_axil_wready,
  output logic [1:0]                   s_axil_bresp,
  output logic                         s_axil_bvalid,
  input  logic                         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axil_arvalid,
  output logic                         s_axil_arready,
  output logic [31:0]                  s_axil_rdata,
  output logic [1:0]                   s_axil_rresp,
  output logic                         s_axil_rvalid,
  input  logic                         s_axil_rready,

  output logic                         ctrl_enable,
  output logic                         ctrl_deliver_failed,
  output logic [7:0]                   det_ratio,
  output logic [CHIP_ENERGY_W-1:0]     det_min,
  output logic [3:0]                   flag_fraction,
  output logic [3:0]                   dup_window,
  output logic                         clear_counters,
  output logic                         clear_sticky,
  output logic                         clear_round,

  input  logic [EVENTS-1:0][31:0]      counters,
  input  logic [STICKIES-1:0]          sticky,
  input  logic [15:0]                  round_max,
  input  logic [INDEX_W-1:0]           timestamp,
  input  logic [SECTORS-1:0][15:0]     noise_floor,
  input  logic [SLOTS-1:0]             slot_open,
  input  logic [SLOTS-1:0]             slot_shadow,
  input  logic [BUFFER_W:0]            store_used,
  input  logic [FIFO_RECORD_W:0]       fifo_used
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        read_ready;
  logic        write_ready;
  logic        read_accept;
  logic        write_accept;
  logic [11:0] read_address;
  logic [11:0] write_address;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] byte_mask;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] ctrl_value;

  // handshakes: ready is registered and dropped at once by the core reset
  assign s_axil_arready = read_ready & core_reset_n;
  assign s_axil_awready = write_ready & core_reset_n;
  assign s_axil_wready = write_ready & core_reset_n;
  assign read_accept = s_axil_arready & s_axil_arvalid;
  assign write_accept = s_axil_awready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      read_ready <= core_reset_n & s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
      write_ready <= core_reset_n & s_axil_awvalid & s_axil_wvalid & ~s_axil_awready & ~s_axil_bvalid;
    end
  end

  // read decode
  assign read_address = {s_axil_araddr[11:2], 2'b00};
  assign ctrl_value = {30'd0, ctrl_deliver_failed, ctrl_enable};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_address)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {8'(FIFO_RECORDS), 8'(STORE_BUFFERS), 8'(SECTORS), 8'(SLOTS_PER_SECTOR)};
      REG_CTRL: read_value = ctrl_value;
      REG_STATUS: read_value = {10'd0, fifo_used, 9'd0, store_used};
      REG_SLOT_OPEN: read_value = 32'(slot_open);
      REG_SLOT_SHADOW: read_value = 32'(slot_shadow);
      REG_DET_RATIO: read_value = 32'(det_ratio);
      REG_DET_MIN: read_value = 32'(det_min);
      REG_FLAG_FRACTION: read_value = 32'(flag_fraction);
      REG_DUP_WINDOW: read_value = 32'(dup_window);
      REG_CLEAR: read_value = '0;
      REG_STICKY: read_value = 32'(sticky);
      REG_ROUND_MAX: read_value = 32'(round_max);
      REG_TIMESTAMP: read_value = timestamp;
      default: begin
        if (read_address[11:6] == REG_COUNTER_BASE[11:6] && 32'(read_address[5:2]) < EVENTS) begin
          read_value = counters[read_address[5:2]];
        end else if (read_address[11:4] == REG_NOISE_BASE[11:4]) begin
          read_value = 32'(noise_floor[read_address[3:2]]);
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // read response
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else if (read_accept) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  // write decode: only the read-write registers and CLEAR take a write
  assign write_address = {s_axil_awaddr[11:2], 2'b00};
  assign byte_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  always_comb begin
    case (write_address)
      REG_CTRL: write_error = 1'b0;
      REG_DET_RATIO: write_error = 1'b0;
      REG_DET_MIN: write_error = 1'b0;
      REG_FLAG_FRACTION: write_error = 1'b0;
      REG_DUP_WINDOW: write_error = 1'b0;
      REG_CLEAR: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  // control registers
  // These and the clear strobes feed clk_core logic that keeps running through a control reset, so they take the
  // reset synchronously and change on a clk_ctl edge, as a write does. Cleared at their clear pins they changed too
  // late for the next clk_core edge at the slow corner (run route-1ca4545).
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b1;
      ctrl_deliver_failed <= 1'b0;
      det_ratio <= DET_RATIO_DEFAULT;
      det_min <= DET_MIN_DEFAULT;
      flag_fraction <= FLAG_FRACTION_DEFAULT;
      dup_window <= DUP_WINDOW_DEFAULT;
    end else if (write_accept) begin
      case (write_address)
        REG_CTRL: {ctrl_deliver_failed, ctrl_enable} <= (ctrl_value[1:0] & ~byte_mask[1:0]) | (s_axil_wdata[1:0] & byte_mask[1:0]);
        REG_DET_RATIO: det_ratio <= (det_ratio & ~byte_mask[7:0]) | (s_axil_wdata[7:0] & byte_mask[7:0]);
        REG_DET_MIN: det_min <= (det_min & ~byte_mask[CHIP_ENERGY_W-1:0]) | (s_axil_wdata[CHIP_ENERGY_W-1:0] & byte_mask[CHIP_ENERGY_W-1:0]);
        REG_FLAG_FRACTION: flag_fraction <= (flag_fraction & ~byte_mask[3:0]) | (s_axil_wdata[3:0] & byte_mask[3:0]);
        REG_DUP_WINDOW: dup_window <= (dup_window & ~byte_mask[3:0]) | (s_axil_wdata[3:0] & byte_mask[3:0]);
        default: ;
      endcase
    end
  end

  // clear strobes, one clk_ctl cycle each
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clear_counters <= 1'b0;
      clear_sticky <= 1'b0;
      clear_round <= 1'b0;
    end else begin
      clear_counters <= write_accept & (write_address == REG_CLEAR) & s_axil_wstrb[0] & s_axil_wdata[0];
      clear_sticky <= write_accept & (write_address == REG_CLEAR) & s_axil_wstrb[0] & s_axil_wdata[1];
      clear_round <= write_accept & (write_address == REG_CLEAR) & s_axil_wstrb[0] & s_axil_wdata[2];
    end
  end

  // write response
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (write_accept) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

endmodule
