kind = "block"
kit = "ihp-sg13g2"
# planned size corrected after the first synthesis: about 103,000 placed cells at six slots a sector
cells = 206000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# samples, timed from the forwarded clock at the pin
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

# control registers
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# records
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput
[[goal]]
figure = "bench_round_cycles"
max = 60

[[goal]]
figure = "bench_retire_cycles"
max = 64

# outline at RTL freeze, 52% starting utilisation: 2926.08 x 2097.90 um bounding box
[[goal]]
figure = "die_area_um2"
max = 6138624
