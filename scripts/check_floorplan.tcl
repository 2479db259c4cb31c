set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/results/ihp-sg13g2/homam_sqr/base/3_3_place_gp.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set failures 0
set sections 0

proc result {section passed detail} {
    incr ::sections
    if {$passed} {
        puts "check_floorplan: $section PASS $detail"
    } else {
        puts "check_floorplan: $section FAIL $detail"
        incr ::failures
    }
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "check_floorplan: $::config_file does not set $name"
    }
    return [dict get $::settings $name]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# settings
set settings {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

read_db $database
source flow/scripts/l_outline.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set outline [l_outline]
dict with outline {}

proc microns {box} {
    return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
        [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

proc center {inst} {
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# outline
# The die and its notch are the RTL freeze's constants, and the core lies on the site and row grid inside them.
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set notch_width [expr {$die_right - $die_notch_x}]
set notch_height [expr {$die_top - $die_notch_y}]
result outline [expr {$die_left == 0 && $die_bottom == 0 && [near $die_width [setting HOMAM_DIE_WIDTH] 0.005] \
    && [near $die_height [setting HOMAM_DIE_HEIGHT] 0.005] && [near $notch_width [setting HOMAM_NOTCH_WIDTH] 0.005] \
    && [near $notch_height [setting HOMAM_NOTCH_HEIGHT] 0.005] && [near [expr {$core_right - $core_notch_x}] $notch_width 0.005] \
    && [near [expr {$core_top - $core_notch_y}] $notch_height 0.005] && $core_left >= [setting HOMAM_CORE_MARGIN] \
    && $core_bottom >= [setting HOMAM_CORE_MARGIN] && [near [expr {$die_right - $core_right}] $core_left 0.005] \
    && [near [expr {$die_top - $core_top}] $core_bottom 0.005]}] \
    [format "die %.2f x %.2f um, notch %.2f x %.2f um, core %.2f x %.2f um at %.2f, %.2f" $die_width $die_height \
    $notch_width $notch_height $core_width $core_height $core_left $core_bottom]

# utilisation
# Synthesised cells with scan flops and the macros, against the fixed L core. Tie cells and repair buffers that
# the flow adds later are reported beside them.
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
        if {[regexp {^sg13g2_(buf|tie)} [$master getName]]} {
            set added_area [expr {$added_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set l_area [expr {$core_width * $core_height - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set utilisation [expr {($cell_area + $macro_area) / $l_area}]
set placed_utilisation [expr {($cell_area + $added_area + $macro_area) / $l_area}]
# The synthesised cells and macros of any netlist must fit the fixed L at the placement density.
result utilisation [expr {$utilisation <= [setting PLACE_DENSITY]}] \
    [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), %.1f%% with %.0f um2 of ties and buffers, %d cells" \
    [expr {100 * $utilisation}] $l_area $cell_area $macro_area [expr {100 * $placed_utilisation}] $added_area [llength $cells]]

# macro placement
proc of_master {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set rings [of_master RM_IHPSG13_1P_512x64_c2_bm_bist]
set fifo [lindex [of_master RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set store [lindex [of_master RM_IHPSG13_2P_512x32_c2_bm_bist] 0]
if {[llength $rings] != 4 || $fifo eq "" || $store eq ""} {
    result macros 0 "expected four ring buffers, a store and a fifo"
} else {
    set channel [setting HOMAM_RING_CHANNEL]
    set store_channel [setting HOMAM_STORE_CHANNEL]
    set stacked [expr {$core_notch_y - $core_bottom >= 990}]
    set ring_boxes [lmap inst $rings {microns [$inst getBBox]}]
    set orientations [lmap inst $rings {$inst getOrient}]
    set passed [expr {$orientations eq {MX R0 MX R0}}]
    set channels {}
    set gaps {}
    foreach lower {0 2} upper {1 3} {
        lassign [lindex $ring_boxes $lower] x1 y1 x2 y2
        lassign [lindex $ring_boxes $upper] u1 v1 u2 v2
        set gap [expr {$v1 - $y2}]
        lappend gaps [format %.1f $gap]
        set passed [expr {$passed && [near $gap $channel 4.0] && [near $x1 $u1 0.5]}]
        lappend channels [list $x1 $y2 $x2 $v1]
    }
    foreach box $ring_boxes {
        set passed [expr {$passed && ($stacked ? [near [lindex $box 0] $core_left 1.0] : 1)}]
    }
    lassign [microns [$fifo getBBox]] f1 g1 f2 g2
    lassign [microns [$store getBBox]] s1 t1 s2 t2
    set passed [expr {$passed && [$fifo getOrient] eq "MX" && [$store getOrient] eq "R0" && [near [expr {$t1 - $g2}] $store_channel 4.0] \
        && $f1 >= $core_notch_x - 1.0 && $s1 >= $core_notch_x - 1.0 && [near $f2 $core_right 1.0] && [near $s2 $core_right 1.0]}]
    lappend channels [list [expr {max($f1, $s1)}] $g2 $core_right $t1]
    lappend gaps [format %.1f [expr {$t1 - $g2}]]
    result macros $passed "rings [expr {$stacked ? {stacked} : {2 x 2}}] $orientations, fifo [$fifo getOrient],\
        store [$store getOrient], channels $gaps um against $channel and $store_channel um"

    # keep-outs
    set halo [setting HOMAM_MACRO_HALO]
    set blockages [lmap blockage [$block getBlockages] {microns [$blockage getBBox]}]
    set covered 0
    foreach inst $macros {
        lassign [microns [$inst getBBox]] x1 y1 x2 y2
        foreach box $blockages {
            lassign $box b1 c1 b2 c2
            if {$b1 <= $x1 - $halo + 0.01 && $b2 >= $x2 + $halo - 0.01 && $c1 <= $y1 + 0.01 && $c2 >= $y2 - 0.01} {
                incr covered
                break
            }
        }
    }
    # Cells are held off a macro by its keep-out and by having no row under it; global placement alone still
    # drops repair buffers over macro edges, which legalisation moves.
    set rows_under 0
    foreach row [$block getRows] {
        lassign [microns [$row getBBox]] r1 s1 r2 s2
        foreach macro $macros {
            lassign [microns [$macro getBBox]] x1 y1 x2 y2
            if {$r1 < $x2 && $r2 > $x1 && $s1 < $y2 && $s2 > $y1} {
                incr rows_under
            }
        }
    }
    result keepouts [expr {$covered == [llength $macros] && $rows_under == 0}] \
        "$covered of [llength $macros] macros inside a keep-out of $halo um, $rows_under rows under a macro"

    # ring channels
    set density [setting PLACE_DENSITY]
    set index 0
    foreach box $channels {
        set used 0.0
        foreach inst $cells {
            lassign [center $inst] x y
            if {[inside $x $y $box]} {
                set master [$inst getMaster]
                set used [expr {$used + [$master getWidth] * [$master getHeight] / $units / $units}]
            }
        }
        lassign $box x1 y1 x2 y2
        set fill [expr {$used / (($x2 - $x1) * ($y2 - $y1))}]
        result channel_$index [expr {$fill <= $density && $fill > 0.0}] [format "%.1f%% full against a target of %.0f%%, %.0f x %.0f um" \
            [expr {100 * $fill}] [expr {100 * $density}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr index
    }

    # read capture
    # A capture flop takes a DOUT bit on its D pin, through repair buffers at most, and should sit within a
    # channel's width of that pin.
    proc capture_flops {net} {
        set flops {}
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
                lappend flops $inst
            } elseif {[string match sg13g2_buf_* $master] && [[$load getMTerm] getName] eq "A"} {
                lappend flops {*}[capture_flops [[$inst findITerm X] getNet]]
            }
        }
        return $flops
    }
    set limit [expr {$channel + 30.0}]
    set farthest 0.0
    set captures 0
    foreach ring $rings {
        foreach pin [$ring getITerms] {
            if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
                continue
            }
            lassign [$pin getAvgXY] found pin_x pin_y
            foreach flop [capture_flops [$pin getNet]] {
                lassign [center $flop] x y
                set distance [expr {abs($x - $pin_x / $units) + abs($y - $pin_y / $units)}]
                set farthest [expr {max($farthest, $distance)}]
                incr captures
            }
        }
    }
    result read_capture [expr {$captures >= 4 * 64 && $farthest <= $limit}] \
        [format "%d capture flops, farthest %.1f um from its DOUT pin (limit %.0f um)" $captures $farthest $limit]
}

# pins
proc port_box {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
        return ""
    }
    return [microns [[lindex [$port getBPins] 0] getBBox]]
}

proc on_edge {names edge {low -1e9} {high 1e9}} {
    set missed {}
    foreach name $names {
        set box [port_box $name]
        if {$box eq ""} {
            lappend missed $name
            continue
        }
        lassign $box x1 y1 x2 y2
        dict with ::outline {
            switch $edge {
                south { set placed [expr {$y1 <= 0.01 && $x1 >= $low && $x2 <= $high}] }
                north { set placed [expr {$y2 >= $die_top - 0.01 && $x1 >= $low && $x2 <= $high}] }
                notch_vertical { set placed [expr {[near $x2 $die_notch_x 0.01] && $y1 >= $die_notch_y && $y1 >= $low && $y2 <= $high}] }
                notch_horizontal { set placed [expr {[near $y2 $die_notch_y 0.01] && $x1 >= $die_notch_x && $x1 >= $low && $x2 <= $high}] }
            }
        }
        if {!$placed} {
            lappend missed $name
        }
    }
    return $missed
}

proc ports {pattern} {
    return [lmap port [$::block getBTerms] {expr {[string match $pattern [$port getName]] ? [$port getName] : [continue]}}]
}

set stream_ports [ports m_axis_*]
set stream_x [lmap name $stream_ports {lindex [port_box $name] 0}]
set missed [concat \
    [on_edge [concat [ports adc_mag0*] [ports adc_mag1*]] notch_vertical] \
    [on_edge [concat [ports adc_mag2*] [ports adc_mag3*]] notch_horizontal] \
    [on_edge {clk_adc} notch_vertical $die_notch_y [expr {$die_notch_y + 50}]] \
    [on_edge {rst_adc_n} notch_horizontal $die_notch_x [expr {$die_notch_x + 50}]] \
    [on_edge [ports s_axil_*] south [expr {$die_right / 3}] [expr {2 * $die_right / 3}]] \
    [on_edge $stream_ports south [expr {$die_right / 2}] $die_right] \
    [on_edge {clk_core clk_ctl rst_core_n rst_ctl_n} notch_vertical $die_notch_y [expr {$die_notch_y + 150}]] \
    [on_edge {clk_sys rst_sys_n} south [expr {[tcl::mathfunc::min {*}$stream_x] - 20}] [expr {[tcl::mathfunc::max {*}$stream_x] + 20}]] \
    [on_edge [concat scan_clk test_mode scan_en [ports scan_in*] [ports scan_out*]] north 0 $die_notch_x]]
result pins [expr {[llength $missed] == 0 && [llength [$block getBTerms]] > 200}] \
    "[llength [$block getBTerms]] ports, off their side: [expr {[llength $missed] ? [lrange $missed 0 9] : {none}}]"

# layers
set layers_ok [expr {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5"}]
set pin_layers {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            dict incr pin_layers [[$box getTechLayer] getName]
        }
    }
}
set signal_pins [dict filter $pin_layers key Metal*]
set supply_layers {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict incr supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set top_supply [expr {[dict exists $pin_layers TopMetal1] && ![dict exists $pin_layers TopMetal2] && ![dict exists $supply_layers TopMetal2]}]
set signal_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr signal_wires
    }
}
result layers [expr {$layers_ok && $top_supply && [dict size $signal_pins] > 0}] \
    "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], pins on [dict keys $pin_layers], grid on [dict keys $supply_layers]"

# scan chains
# Each chain is followed from its scan_in port through SCD pins and lockup latches to its scan_out port. Repair
# buffers on a link are passed through.
proc next_on_chain {net chain} {
    foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_out\[$chain\]"} {
            return [list port ""]
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set name [[$pin getMTerm] getName]
        if {$name eq "SCD" && [string match sg13g2_sdf* $master]} {
            return [list flop $inst]
        }
        if {$name eq "D" && [string match sg13g2_dllrq* $master]} {
            return [list latch $inst]
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set found [next_on_chain [[$inst findITerm X] getNet] $chain]
            if {[lindex $found 0] ne "none"} {
                return $found
            }
        }
    }
    return [list none ""]
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < [setting HOMAM_SCAN_CHAINS]} {incr chain} {
    lassign [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $chain] kind inst
    set flops 0
    set last ""
    set guard 0
    while {$kind in {flop latch} && [incr guard] < 100000} {
        if {$kind eq "flop"} {
            incr flops
            set last $inst
        } else {
            set reset [[$inst findITerm RESET_B] getNet]
            if {$reset eq "NULL" || ![string match sg13g2_tiehi* [[[[$reset getFirstOutput] getInst] getMaster] getName]]} {
                lappend chain_faults "$chain: lockup [$inst getName] without RESET_B tied high"
            }
        }
        lassign [next_on_chain [[$inst findITerm Q] getNet] $chain] kind inst
    }
    if {$kind ne "port"} {
        lappend chain_faults "$chain: broken after $flops flops"
    }
    if {$last ne "" && [regexp {sync[^.]*\.stage\\?\[0\\?\]} [$last getName]]} {
        lappend chain_faults "$chain: ends on synchroniser stage [$last getName]"
    }
    lappend lengths $flops
}
set scan_flops 0
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result scan [expr {[llength $chain_faults] == 0 && [tcl::mathop::+ {*}$lengths] == $scan_flops && $shortest > 0 \
    && $longest - $shortest <= 0.02 * $longest + 2}] \
    "chains of $lengths flops, $scan_flops scan flops, [expr {[llength $chain_faults] ? $chain_faults : {no faults}}]"

if {$sections != 11} {
    puts "check_floorplan: FAIL $sections of 11 sections reported"
    exit 1
}
if {$failures > 0} {
    puts "check_floorplan: FAIL $failures of $sections sections"
    exit 1
}
puts "check_floorplan: PASS $sections sections"
