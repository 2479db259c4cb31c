# The chip's TopMetal2 straps run east-west at a pitch of 200 um for each net, VDD at 50 um above the die's
# lower edge and VSS 100 um above VDD. Each crossing over one of the block's TopMetal1 straps of the same net
# is a feed point for the static IR-drop analysis.
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/results/ihp-sg13g2/homam_sqr/base/2_floorplan.odb"}]
set output [expr {[info exists ::env(SOURCES_FILE)] ? $::env(SOURCES_FILE) : "signoff/homam_sqr.power.toml"}]
set pitch 200.0
set first {VDD 50.0 VSS 150.0}

read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / $units}]

# feed points
set lines {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "power_sources: no net $net_name"
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set bottom [expr {[$box yMin] / $units}]
            set top [expr {[$box yMax] / $units}]
            for {set y [dict get $first $net_name]} {$y <= $die_top} {set y [expr {$y + $pitch}]} {
                set point [format {["TopMetal1", %.2f, %.2f]} $x $y]
                if {$y >= $bottom && $y <= $top && $point ni $points} {
                    lappend points $point
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "power_sources: no TopMetal1 strap of $net_name under the chip's straps"
    }
    puts "power_sources: $net_name [llength $points] feed points"
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}

set file [open $output w]
puts $file "# written by scripts/power_sources.tcl from the floorplan database; make power-sources rewrites it"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
