source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# clk_ctl
# The divider outside the block makes clk_ctl from clk_core, so its edges coincide with clk_core edges and every
# path between the two is timed single-cycle. Its clock-to-output is a source latency window, taken per corner.
create_clock -name clk_ctl -period 16.666 -waveform {0 8.333} [get_ports clk_ctl]
set divider_window {0.16 0.42}
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
    set divider_window {0.34 0.42}
}
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
    set divider_window {0.16 0.19}
}
set_clock_latency -source -min [lindex $divider_window 0] [get_clocks clk_ctl]
set_clock_latency -source -max [lindex $divider_window 1] [get_clocks clk_ctl]

# clk_adc
create_clock -name clk_adc -period 100.0 [get_ports clk_adc]

# clk_sys
create_clock -name clk_sys -period 10.0 [get_ports clk_sys]

# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode off
# Functional sign-off holds test_mode and scan_en low. The flow's own SDC sets shift_in_flow, leaves both free and
# times them on scan_clk instead, so that shift paths get hold repair.
if {![info exists ::shift_in_flow]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# samples
# Data is valid 45 ns after the forwarded clk_adc edge and is captured on the next rising edge, timed at the pin.
set sample_inputs [get_ports adc_mag*]
set_input_delay -clock clk_adc -max 45.0 $sample_inputs
set_input_delay -clock clk_adc -min 0.0 $sample_inputs

# control port
set control_clock [at_mean_arrival clk_ctl]
set control_inputs [get_ports -filter "direction == input" s_axil_*]
set control_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$control_clock -max 7.5 $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max 7.5 $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs

# record stream
set stream_clock [at_mean_arrival clk_sys]
set stream_inputs [get_ports -filter "direction == input" m_axis_*]
set stream_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$stream_clock -max 5.0 $stream_inputs
set_input_delay {*}$stream_clock -min 0.0 $stream_inputs
set_output_delay {*}$stream_clock -max 5.0 $stream_outputs
set_output_delay {*}$stream_clock -min 0.0 $stream_outputs

# resets
# Every reset input enters through a synchroniser in each domain that it clears, so it is asynchronous to all
# clocks. Its delay to the first stages is bounded by one clk_core period and its hold is not checked.
set reset_inputs [get_ports rst_*_n]
set_input_delay -clock clk_core 0.0 $reset_inputs
set_max_delay -ignore_clock_latency -from $reset_inputs 8.333
set_false_path -hold -from $reset_inputs

# clk_adc to clk_core
# Sample sets cross as held data words behind a Gray write pointer. The bound keeps the pointer bits and the data
# within one clk_core period of each other; hold is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core] 8.333
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# clk_core to clk_sys
# The record FIFO publishes a Gray record count to clk_sys through a synchroniser. The bound is one clk_sys period
# less its setup uncertainty and some margin; the words themselves cross inside the two-port SRAM.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sys] 8.0
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]

# clk_sys to clk_core
# The Gray read pointer of the record FIFO returns to clk_core through a synchroniser; bound as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_core] 8.0
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]

# test ports
if {![info exists ::shift_in_flow]} {
    # The test inputs are static in functional mode. Their budget is taken against the mean clk_core arrival,
    # as every other port's is, not against the ideal edge at the port.
    set core_clock [at_mean_arrival clk_core]
    set test_inputs [get_ports {scan_clk test_mode scan_en scan_in*}]
    set_input_delay {*}$core_clock -max 2.0 $test_inputs
    set_input_delay {*}$core_clock -min 0.0 $test_inputs
    set_output_delay {*}$core_clock -max 2.0 [get_ports scan_out*]
    set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
    # scan_in reaches only the first SCD pin of each chain, in whatever clock tree the chain starts, and is
    # static in functional mode. It is bounded like a reset input, and hold is not checked.
    set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 8.333
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out only carries chain data, which shift mode times against scan_clk
    set_false_path -to [get_ports scan_out*]
}
