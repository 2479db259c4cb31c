set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/results/ihp-sg13g2/homam_sqr/base/3_3_place_gp.odb"}]
set mode_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/constraints/homam_sqr.sdc"}]
set required 1.0
set failures 0
set misses 0

# views and parasitics at the slow corner
# the flow and sign-off read the platform's copy of the cell library, a revision older than the kit's
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $database
set ::env(SIGNOFF_ROLE) slow
read_sdc $mode_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# loops
# Each loop is its registers and the pins that close it: their D pins, and for the allocator's start registers the
# enable of the clock gate that loads them.
set loops {
    grant_and_mark {
        registers {u_allocator.used* u_allocator.g_start*.value* u_allocator.pointer*}
        gates {u_allocator.g_start*.u_start_gate.u_gate}
    }
    syndrome_trial {
        registers {u_corrector.running*}
        gates {}
    }
}

dict for {loop parts} $loops {
    set registers {}
    foreach pattern [dict get $parts registers] {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            puts "check_loops: FAIL $loop has no register $pattern"
            incr failures
        }
        lappend registers {*}$found
    }
    set ends [get_pins -quiet -of_objects $registers -filter "direction == input && name == D"]
    foreach pattern [dict get $parts gates] {
        set found [get_pins -quiet $pattern/GATE]
        if {[llength $found] == 0} {
            puts "check_loops: FAIL $loop has no clock gate $pattern"
            incr failures
        }
        lappend ends {*}$found
    }
    if {[llength $registers] == 0 || [llength $ends] == 0} {
        continue
    }

    set paths [find_timing_paths -from $registers -to $ends -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "check_loops: FAIL $loop has no timed path from its registers back to them"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "check_loops: %s %d registers, worst slack %.3f ns from %s to %s" $loop [llength $registers] $slack $start $end]
    report_checks -from $registers -to $ends -path_delay max -fields {fanout cap slew} -digits 3

    # The worst path into the loop from a register outside it counts against the period alone, and is shown beside it.
    set inside [lmap register $registers {get_full_name $register}]
    foreach other [find_timing_paths -to $ends -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 20] {
        set other_start [get_property $other startpoint]
        set owner [get_cells -quiet -of_objects $other_start]
        if {$owner eq "" || [get_full_name $owner] ni $inside} {
            puts [format "check_loops: %s worst path from outside %.3f ns from %s to %s" $loop [get_property $other slack] \
                [get_full_name $other_start] [get_full_name [get_property $other endpoint]]]
            break
        }
    }

    if {$slack < $required} {
        puts [format "check_loops: %s misses, %.3f ns of setup slack is under %.1f ns" $loop $slack $required]
        incr failures
        incr misses
    }
}

# A slack miss that stands in signoff/pending lets the check pass as open; a missing register or path never does.
set pending [expr {[file exists signoff/pending] && [regexp -line {^check_loops\s} [read [open signoff/pending]]]}]
if {$failures > 0 && $failures == $misses && $pending} {
    puts "check_loops: OPEN $misses loops under $required ns, listed in signoff/pending"
    exit 0
}
if {$failures == 0 && $pending} {
    puts "check_loops: FAIL both loops pass, so their row in signoff/pending must go"
    exit 1
}
if {$failures > 0} {
    puts "check_loops: FAIL $failures problems"
    exit 1
}
puts "check_loops: PASS both loops at least $required ns"
