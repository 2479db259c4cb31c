set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/results/ihp-sg13g2/homam_sqr/base/3_3_place_gp.odb"}]
set mode_sdc $::env(CHECK_SDC)
set failures 0

# views at the slow corner
# the flow and sign-off read the platform's copy of the cell library, a revision older than the kit's
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]

# constraints
# Every warning while the SDC is read counts, because OpenSTA only warns about an object that matches nothing.
set ::env(SIGNOFF_ROLE) slow
utl::teeStringBegin
set read_failed [catch {read_sdc $mode_sdc} message]
set sdc_log [utl::teeStringEnd]
if {$read_failed} {
    puts "check_placed: FAIL $mode_sdc does not read: $message"
    incr failures
}
set warnings [regexp -all -line {^\[WARNING} $sdc_log]
if {$warnings > 0} {
    puts "check_placed: FAIL $warnings warnings while reading $mode_sdc"
    incr failures
}
if {![check_setup -verbose]} {
    puts "check_placed: FAIL check_setup reports the problems above for $mode_sdc"
    incr failures
}

# macros
source flow/scripts/l_outline.tcl
set units [$block getDbUnitsPerMicron]
set outline [l_outline]
foreach key {core_left core_bottom core_right core_top core_notch_x core_notch_y} {
    set $key [expr {round([dict get $outline $key] * $units)}]
}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set legal [expr {$legal && [$box xMin] >= $core_left && [$box yMin] >= $core_bottom && [$box xMax] <= $core_right \
        && [$box yMax] <= $core_top && ([$box xMax] <= $core_notch_x || [$box yMax] <= $core_notch_y)}]
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] \
            && [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
            puts "check_placed: FAIL $name overlaps $other"
            set legal 0
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {!$legal} {
        puts "check_placed: FAIL macro $name is not placed legally inside the core"
        incr failures
    }
}
puts "check_placed: [expr {[llength $boxes] / 2}] macros checked"

# supplies
# Every supply pin is on its net, the grid of each net is one piece, and every Metal4 supply shape of a macro
# carries a via up to the Metal5 straps.
set floating 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            puts "check_placed: FAIL [$inst getName]/[[$pin getMTerm] getName] is on no supply net"
            incr floating
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "check_placed: FAIL $net grid: $message"
        incr floating
    }
}
foreach net {VDD VSS} {
    set vias($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend vias($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set supply_shapes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND} || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach shape [$pin getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "Metal4"} {
                continue
            }
            incr supply_shapes
            set reached 0
            foreach via $vias([[$pin getNet] getName]) {
                lassign $via x1 y1 x2 y2
                if {$x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                puts "check_placed: FAIL [$inst getName]/[[$pin getMTerm] getName] has a Metal4 shape with no via to the grid"
                incr floating
            }
        }
    }
}
puts "check_placed: $supply_shapes macro supply shapes checked"
if {$floating > 0} {
    incr failures
}

if {$failures > 0} {
    puts "check_placed: FAIL $failures problems with $mode_sdc"
    exit 1
}
puts "check_placed: PASS $mode_sdc"
