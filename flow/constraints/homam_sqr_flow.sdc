# The flow times functional and shift paths in one session, with test_mode and scan_en free, so that repair also
# fixes hold on the chains. Sign-off reads the two mode files instead.
set ::shift_in_flow 1
source flow/constraints/homam_sqr.sdc

# The kit's Liberty allows a fanout of 8, which sign-off checks at every pin; the routed design still had repair
# buffers with fanouts of 14 to 20 (run route-4bca67b). The limit is set here as well, so that every repair step
# of the flow works to it; sign-off takes it from the Liberty.
set_max_fanout 8 [current_design]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan_clk and the functional clocks meet only at the clock muxes, which pass one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_ctl clk_adc clk_sys}]

# chain links between trees
# The lockup latches are stitched in after global placement, so the netlist that synthesis reads has none yet.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
    # A chain passes from one clock tree to the next through a lockup latch, and that link carries data only in
    # shift mode, where scan_clk clocks both ends. The functional clocks would time it as a crossing (clk_adc to
    # clk_core, clk_core to clk_ctl), so it is cut for them alone and keeps its setup and hold on scan_clk.
    set_false_path -from [get_clocks {clk_core clk_ctl clk_adc clk_sys}] -through $lockup_outputs
}

# test ports
set shift_clock [at_mean_arrival scan_clk]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$shift_clock -max 10.0 $test_inputs
set_input_delay {*}$shift_clock -min 0.0 $test_inputs
set_output_delay {*}$shift_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports scan_out*]

# functional outputs in shift mode
# Shift sign-off times every functional output on scan_clk as well, and the stream outputs missed hold there
# (run route-2ab6585) because this file timed them on clk_sys alone. Both budgets stand side by side here, so
# that repair sees the stricter. The inputs met shift timing without it, and an input delay with a reference pin
# would block the functional file's plain clk_adc delay on the sample inputs when the tree hook reads it again.
set functional_outputs [get_ports {s_axil_* m_axis_*} -filter "direction == output"]
set_output_delay {*}$shift_clock -max 10.0 -add_delay $functional_outputs
set_output_delay {*}$shift_clock -min 0.0 -add_delay $functional_outputs
