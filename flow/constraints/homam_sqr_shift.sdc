source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift
# test_mode selects scan_clk at every clock root and holds every reset inactive; scan_en selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset input inactive (high) while the chains shift, so no reset edge reaches a
# synchroniser in this mode. Left free, the reset inputs would be timed on scan_clk into the synchronisers' first
# stages, a path that carries no data while shifting.
set_case_analysis 1 [get_ports rst_*_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan ports
set shift_clock [at_mean_arrival scan_clk]
set_input_delay {*}$shift_clock -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports scan_out*]

# functional ports
# The tester holds or observes every other port on scan_clk while the chains shift, the functional clocks too.
set functional_inputs [get_ports {clk_core clk_ctl clk_adc clk_sys rst_*_n adc_mag* s_axil_* m_axis_*} -filter "direction == input"]
set functional_outputs [get_ports {s_axil_* m_axis_*} -filter "direction == output"]
set_input_delay {*}$shift_clock -max 10.0 $functional_inputs
set_input_delay {*}$shift_clock -min 0.0 $functional_inputs
set_output_delay {*}$shift_clock -max 10.0 $functional_outputs
set_output_delay {*}$shift_clock -min 0.0 $functional_outputs
