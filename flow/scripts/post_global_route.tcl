# rebuffer chains after the global route's repair
# The global route's setup repair strings rebuffer cells again: on run route-7a73d0c the bit assigner's energy sum
# (s8_samples to s9_energy) read -0.650 ns after it through ten sg13g2_buf_1 in series, and both ECO rounds found
# that path negative again on its extraction (-0.343 and -0.492 ns). The single-load rebuffer cells go, as after the
# clock tree's repair, repair runs once more on the global routes, and the changed nets are routed again.
source flow/scripts/rebuffer_chains.tcl
proc global_route_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "post_global_route %s: %s setup wns %.3f tns %.1f, hold wns %.3f tns %.1f" $label $corner {*}$figures]
    }
}
set chain [single_load_rebuffers]
puts "post_global_route: [llength $chain] single-load rebuffer cells removed"
global_route_slack before
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
    estimate_parasitics -global_routing
    global_route_slack removed
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rebuffer.rpt
    check_placement -verbose
    estimate_parasitics -global_routing
    global_route_slack repaired
    # the stage wrote the guides before this hook
    write_guides $::env(RESULTS_DIR)/route.guide
}
