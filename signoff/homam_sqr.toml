include = ["signoff/homam_sqr.limits.toml", "signoff/homam_sqr.power.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_ctl"]]

# the flow variant whose layout is judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/homam_sqr/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/homam_sqr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/homam_sqr/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/homam_sqr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/homam_sqr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# shift, every port timed against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# test ports in functional mode, where test_mode and scan_en are held low and scan_out is not timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# resets, asynchronous in functional mode and bounded by set_max_delay
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]

# sample crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_cdc.write_gray*"]
reason = "Gray write pointer of the four-entry sample FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_sample_cdc.entries*"]
reason = "sample sets held in clk_adc flops until the synchronised write pointer has passed them"

# record crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray*", "u_out_fifo.read_gray*"]
reason = "Gray record counts of the output FIFO, one each way"

# The record words cross inside the two-port SRAM, which the crossing search does not enter, so they need no
# entry. They are read only where the synchronised write pointer has passed.

# resets
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_sys_n", "rst_core_n"]
to = ["u_adc_reset_sync.*", "u_sys_reset_sync.*", "u_adc_core_reset_sync.*"]
modes = ["func"]
reason = "asserted asynchronously and released through two stages in clk_adc or clk_sys"

[[crossing]]
scheme = "synchroniser"
from = ["rst_adc_n", "rst_sys_n", "rst_core_n", "rst_ctl_n"]
to = ["u_core_adc_reset_sync.*", "u_core_sys_reset_sync.*", "u_ctl_core_reset_sync.*", "u_ctl_reset_sync.*"]
modes = ["func"]
reason = "sampled resets, asserted and released on a clk_core or clk_ctl edge"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# coverage points that no input reaches
[[coverage.exclude]]
module = "sqr_bit_assigner"
text = ["if (scaled > 21'sd65535) begin"]
reason = "the interference is never negative and five full-scale samples give a residual of at most 51,199, so the residual never saturates high"

[[coverage.exclude]]
module = "sqr_bit_assigner"
text = ["end else if (average < 0) begin", "end else if (average > 18'sd65535) begin"]
reason = "tracking reads only isolated windows, whose residual lies between 0 and 51,199, so the average of a 16-bit amplitude and that residual stays within 0 and 61,695"

[[coverage.exclude]]
module = "sqr_corrector"
text = ["if (list_count > 3'(FLAGS)) begin"]
reason = "the bit assigner keeps at most five flags and the short list at most five positions, so no stored count above five reaches the corrector"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the control port answers OKAY or SLVERR only, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "the widest writable field, DET_MIN, has 19 bits, so write data above bit 18 and the strobe of its top byte reach no register"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "in functional mode scan_out shows the last flop of each chain, whatever its clock, and the chip ignores it; shift mode times it on scan_clk"

# layout decks
# The block has about 100,000 cells, so its DRC runs the kit's main rules as a release run does, without the extra
# rule set. With the extra rules, DRC had not ended after 1 h 38 min on run route-7e7244e.
[decks]
extra_rules = false

# The sustained run's reset and set-up at its start and its counter reads at its end take 4.4 us of its 1,239 us, so
# its activity is counted over the whole run.
[power]
workload = "test=sustained,seed=11"
