source [file join [file dirname [info script]] l_outline.tcl]
set outline [l_outline]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [dict get $outline core_left]
set core_bottom [dict get $outline core_bottom]
set core_right [dict get $outline core_right]
set long_leg_height [expr {[dict get $outline core_notch_y] - $core_bottom}]
set channel $::env(HOMAM_RING_CHANNEL)
set store_channel $::env(HOMAM_STORE_CHANNEL)
set halo $::env(HOMAM_MACRO_HALO)

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Places a macro with its lower left corner on the site and row grid of the core, rounded west and north. MX
# turns the pins, which all sit on the bottom edge, to face north.
proc place_on_grid {inst x y orientation} {
    set column [expr {floor(($x - $::core_left) / 0.48 + 1e-6) * 0.48 + $::core_left}]
    set row [expr {ceil(($y - $::core_bottom) / 3.78 - 1e-6) * 3.78 + $::core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $column $row] -orientation $orientation
    puts [format "macro_place: %s %s at %.2f %.2f" [[$inst getMaster] getName] $orientation $column $row]
}
set ::core_left $core_left
set ::core_bottom $core_bottom

# ring buffers
# Four strips stack at the long leg's west end, two facing each shared channel. A channel's nets leave only by its
# east mouth, which at 90 um overflowed global routing on the corrected netlist (sectors 2 and 3). A long leg under 990 um cannot
# hold the stack, so the strips then form a 2 x 2 block around one channel.
set rings [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $rings] != 4} {
    error "macro_place: expected 4 ring buffer macros, found [llength $rings]"
}
lassign [size_of [lindex $rings 0]] ring_width ring_height
if {$long_leg_height >= 990} {
    set ring_y $core_bottom
    foreach inst $rings orientation {MX R0 MX R0} gap [list $channel [expr {2 * $halo}] $channel 0] {
        place_on_grid $inst $core_left $ring_y $orientation
        set ring_y [expr {$ring_y + $ring_height + $gap}]
    }
} else {
    set upper_y [expr {$core_bottom + $ring_height + $channel}]
    set right_x [expr {$core_left + $ring_width + 2 * $halo}]
    place_on_grid [lindex $rings 0] $core_left $core_bottom MX
    place_on_grid [lindex $rings 1] $core_left $upper_y R0
    place_on_grid [lindex $rings 2] $right_x $core_bottom MX
    place_on_grid [lindex $rings 3] $right_x $upper_y R0
}

# store and output fifo
# Both sit at the long leg's east end under the notch, pins facing one channel, the fifo south next to the
# stream port. The two-port macros bring about 440 pins into that channel, and the nets reach it only through
# its west mouth, since Metal5 over both macros carries their supply straps. At the ring channel's 90 um the
# mouth overflowed in global routing (923 edges, Metal2 to Metal5), so this channel has a width of its own.
set fifo [lindex [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set store [lindex [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] 0]
lassign [size_of $fifo] fifo_width fifo_height
lassign [size_of $store] store_width store_height
place_on_grid $fifo [expr {$core_right - $fifo_width}] $core_bottom MX
place_on_grid $store [expr {$core_right - $store_width}] [expr {$core_bottom + $fifo_height + $store_channel}] R0

# halos
# Every macro keeps a hard keep-out of HOMAM_MACRO_HALO on its three closed sides and one row on its pin side,
# so the channels keep their rows for the logic that serves the pins.
foreach inst [concat $rings $fifo $store] {
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $units}]
    set y1 [expr {double([$box yMin]) / $units}]
    set x2 [expr {double([$box xMax]) / $units}]
    set y2 [expr {double([$box yMax]) / $units}]
    if {[$inst getOrient] eq "MX"} {
        set keepout [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + 3.78}]]
    } else {
        set keepout [list [expr {$x1 - $halo}] [expr {$y1 - 3.78}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
    set keepout [lmap value $keepout {expr {round($value * $units)}}]
    odb::dbBlockage_create $block {*}$keepout
    $inst setPlacementStatus FIRM
}
