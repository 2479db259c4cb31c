# Timing of reset assertion through the registers' asynchronous clears
#
# rst_ctl_n and rst_core_n are sampled into clk_ctl and clk_core flops, whose outputs drive the RESET_B pins of the
# two domains' registers. Sign-off times the release there (recovery and removal), but its timer, like OpenSTA by
# default, leaves out the arc from RESET_B to Q, so the assertion that a cleared register passes on to a register
# of the other domain is timed by nothing else (design review DR-06). This check turns those arcs on and times every
# path from one domain's reset synchronisers, through the RESET_B pins and their arcs to Q, into the registers of
# the other domain, setup and hold, at one corner, on the routed database with its parasitics, in the functional
# mode. It cannot see a capture enable that is held low while the clear ripples, so a miss here is a path to be
# shown false, not yet a fault.
#
#   CHECK_DATABASE   routed database
#   CHECK_CORNER     slow or fast
#   CHECK_SPEF       the corner's SPEF; without it the layout is extracted as sign-off extracts it
#   CHECK_DERATE     optional late and early cell derate, to see the check fail on a slowed design
set database $::env(CHECK_DATABASE)
set corner $::env(CHECK_CORNER)

# the flow and sign-off read the platform's copy of the cell library
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88]]
if {![dict exists $views $corner]} {
    puts "reset_arcs: FAIL unknown corner $corner"
    exit 1
}
lassign [dict get $views $corner] stdcell_view sram_view scale
read_liberty $stdcell_lib/$stdcell_view.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_$sram_view.lib
}
read_db $database
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc flow/constraints/homam_sqr.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
    source scripts/extraction.tcl
    adjust_rc -cc_factor $scale -gndc_factor $scale
    file mkdir build/reset-arcs
    write_spef build/reset-arcs/$corner.spef
    read_spef build/reset-arcs/$corner.spef
    set parasitics "extracted, capacitance x $scale"
}
# three clk_ctl periods from the core reset to the read data
# The clear from the clk_core reset synchroniser reaches the read data register's D pins through the counters and
# status, but the register loads at neither of the first two clk_ctl edges after that synchroniser's clock edge,
# because the synchroniser samples the clk_ctl copy of rst_core_n, which has already dropped the port's ready
# (formal/read_block.sv, proved by make formal). Hold stays at the edge before the launch. The adc and sys reset
# synchronisers of clk_core are not held off by the port, and their paths stay single-cycle.
set read_data [get_pins -quiet u_regs.s_axil_rdata*/D]
if {[llength $read_data] == 0} {
    puts "reset_arcs: FAIL no read data register u_regs.s_axil_rdata*"
    exit 1
}
set_multicycle_path -setup -end 3 -from [get_cells u_core_reset_sync.*] -to $read_data
set_multicycle_path -hold -end 2 -from [get_cells u_core_reset_sync.*] -to $read_data
if {[info exists ::env(CHECK_DERATE)]} {
    set_timing_derate -late -cell_delay $::env(CHECK_DERATE)
    set_timing_derate -early -cell_delay [expr {1.0 / $::env(CHECK_DERATE)}]
    set parasitics "$parasitics, cells derated x $::env(CHECK_DERATE)"
}
puts "reset_arcs: corner $corner, parasitics $parasitics"

# the clear arcs
# The timer is brought up to date before and after the arcs are turned on; a path search started on a stale
# timer had not ended after 16 minutes, against about a minute for both updates.
sta::worst_slack_cmd max
sta::set_preset_clr_arcs_enabled 1
set clears [get_pins -quiet -hierarchical */RESET_B]
if {[llength $clears] == 0} {
    puts "reset_arcs: FAIL no RESET_B pin in the design"
    exit 1
}
puts "reset_arcs: [llength $clears] RESET_B pins"
sta::worst_slack_cmd max

# worst paths into the other domain, one for each side
# Within a domain the reset clears the capturing registers too, so only the registers of the other domain, which
# this reset does not clear, can keep a value that the assertion corrupts. The paths start at the reset
# synchronisers' flops, which drive every RESET_B pin; a search from them is far quicker than one through all the
# clear pins, which had not ended after 17 minutes.
set directions [list \
    [list clk_core clk_ctl {u_core_reset_sync.* u_core_adc_reset_sync.* u_core_sys_reset_sync.*}] \
    [list clk_ctl clk_core {u_ctl_reset_sync.* u_ctl_core_reset_sync.*}]]
set failures 0
set checked 0
foreach direction $directions {
    lassign $direction from_clock to_clock patterns
    set sources [get_cells -quiet $patterns]
    set sinks [all_registers -clock $to_clock -data_pins]
    if {[llength $sources] == 0 || [llength $sinks] == 0} {
        puts "reset_arcs: FAIL no reset synchroniser of $from_clock or no $to_clock register"
        incr failures
        continue
    }
    foreach side {max min} {
        set label [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -from $sources -to $sinks -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "reset_arcs: FAIL no $label path from the $from_clock reset synchronisers to a $to_clock register"
            incr failures
            continue
        }
        incr checked
        set path [lindex $paths 0]
        set slack [expr {[$path slack] * 1e9}]
        set end [get_full_name [$path pin]]
        report_checks -from $sources -to $sinks -path_delay $side -format full_clock_expanded -digits 3
        set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
        if {$slack < 0} {
            incr failures
        }
        puts [format "reset_arcs: %s %s %.3f ns, %s reset to %s at %s" $verdict $label $slack $from_clock $to_clock $end]
    }
}
if {$failures > 0} {
    puts "reset_arcs: FAIL $failures of 4 at the $corner corner"
    exit 1
}
puts "reset_arcs: PASS at the $corner corner"
