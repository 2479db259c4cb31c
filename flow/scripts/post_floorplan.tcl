source [file join [file dirname [info script]] l_outline.tcl]
set ::outline [l_outline]
set die_right [dict get $::outline die_right]
set die_top [dict get $::outline die_top]
set notch_x [dict get $::outline die_notch_x]
set notch_y [dict get $::outline die_notch_y]

# Places ports in the given order along one edge, each pin 0.8 um deep and wholly inside the die: south and north
# run east, the notch's vertical edge runs north from its corner, and its horizontal edge runs east.
proc place_port_row {ports edge start pitch} {
    set position $start
    foreach port $ports {
        switch $edge {
            south { set location [list $position 0.4] }
            north { set location [list $position [expr {[dict get $::outline die_top] - 0.4}]] }
            notch_vertical { set location [list [expr {[dict get $::outline die_notch_x] - 0.4}] $position] }
            notch_horizontal { set location [list $position [expr {[dict get $::outline die_notch_y] - 0.4}]] }
        }
        if {$edge in {south north notch_horizontal}} {
            place_pin -pin_name $port -layer Metal2 -location $location -pin_size {0.2 0.8}
        } else {
            place_pin -pin_name $port -layer Metal3 -location $location -pin_size {0.8 0.2}
        }
        set position [expr {$position + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# samples
# Sectors 0 and 1 enter on the notch's vertical edge and sectors 2 and 3 on its horizontal edge, with clk_adc
# and rst_adc_n at the inner corner.
set pitch_y 1.68
set pitch_x 1.92
place_port_row {clk_adc} notch_vertical [snap [expr {$notch_y + 5}] 0.42] $pitch_y
place_port_row {rst_adc_n} notch_horizontal [snap [expr {$notch_x + 5}] 0.48] $pitch_x
place_port_row [concat [bus adc_mag0 16] [bus adc_mag1 16]] notch_vertical [snap [expr {$notch_y + 20}] 0.42] $pitch_y
place_port_row [concat [bus adc_mag2 16] [bus adc_mag3 16]] notch_horizontal [snap [expr {$notch_x + 20}] 0.48] $pitch_x

# clocks and resets above the samples on the notch's vertical edge
# The notch's inner corner is the point of the edge nearest the sinks' centroid, so the clk_core trunk is about
# half as long as from the south edge. clk_ctl and both resets stay beside clk_core.
place_port_row {clk_core rst_core_n clk_ctl rst_ctl_n} notch_vertical [snap [expr {$notch_y + 85}] 0.42] 4.62

# control port under the centroid
set die_width $die_right
set die_height $die_top
set notch_width [expr {$die_right - $notch_x}]
set notch_height [expr {$die_top - $notch_y}]
set l_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
set centroid_x [expr {($die_width * $die_height * $die_width / 2 \
    - $notch_width * $notch_height * ($notch_x + $notch_width / 2)) / $l_area}]
set control_ports [concat [bus s_axil_awaddr 12] s_axil_awvalid s_axil_awready [bus s_axil_wdata 32] \
    [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus s_axil_araddr 12] s_axil_arvalid s_axil_arready [bus s_axil_rdata 32] [bus s_axil_rresp 2] \
    s_axil_rvalid s_axil_rready]
place_port_row $control_ports south [snap [expr {$centroid_x + 20}] 0.48] $pitch_x

# record stream, west of the two-port macros at the east end
set stream_ports [concat clk_sys rst_sys_n [bus m_axis_tdata 32] m_axis_tvalid m_axis_tready m_axis_tlast]
set stream_width [expr {[llength $stream_ports] * $pitch_x}]
set two_port_width 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        set two_port_width [expr {max($two_port_width, $width)}]
    }
}
set stream_start [expr {[dict get $::outline core_right] - $two_port_width - 2 * $::env(HOMAM_MACRO_HALO) - $stream_width}]
place_port_row $stream_ports south [snap $stream_start 0.48] $pitch_x

# test ports on the short leg's north edge
set test_ports [concat scan_clk test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set test_start [expr {$notch_x / 2 - [llength $test_ports] * $pitch_x / 2}]
place_port_row $test_ports north [snap $test_start 0.48] $pitch_x
