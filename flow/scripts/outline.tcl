# cell and macro area of the netlist, scan flops included and buffers that floorplan removes left out
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is held at the RTL freeze's (Specification, Floorplan): die W x H less a notch at its north-east
# corner, all on the site (0.48 um) and row (3.78 um) grid. The netlist sets only the utilisation reported below.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::env(HOMAM_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(HOMAM_CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {$::env(HOMAM_DIE_WIDTH) - 2 * $margin_x}]
set core_height [expr {$::env(HOMAM_DIE_HEIGHT) - 2 * $margin_y}]
set notch_x [expr {$core_width - $::env(HOMAM_NOTCH_WIDTH)}]
set notch_y [expr {$core_height - $::env(HOMAM_NOTCH_HEIGHT)}]
foreach {value grid} [list $core_width $site_width $notch_x $site_width $core_height $row_height $notch_y $row_height] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
        error "outline: $value um is off the $grid um grid"
    }
}

set ::homam_outline [dict create \
    cell_area $cell_area \
    macro_area $macro_area \
    core_left $margin_x \
    core_bottom $margin_y \
    core_right [expr {$margin_x + $core_width}] \
    core_top [expr {$margin_y + $core_height}] \
    notch_x [expr {$margin_x + $notch_x}] \
    notch_y [expr {$margin_y + $notch_y}] \
    die_right [expr {$core_width + 2 * $margin_x}] \
    die_top [expr {$core_height + 2 * $margin_y}] \
    die_notch_x [expr {$notch_x + 2 * $margin_x}] \
    die_notch_y [expr {$notch_y + 2 * $margin_y}]]

proc outline {key} {
    return [dict get $::homam_outline $key]
}

set ::env(DIE_AREA) [list 0 0 [outline die_right] 0 [outline die_right] [outline die_notch_y] \
    [outline die_notch_x] [outline die_notch_y] [outline die_notch_x] [outline die_top] 0 [outline die_top]]
set ::env(CORE_AREA) [list [outline core_left] [outline core_bottom] [outline core_right] [outline core_bottom] \
    [outline core_right] [outline notch_y] [outline notch_x] [outline notch_y] [outline notch_x] [outline core_top] \
    [outline core_left] [outline core_top]]

set l_area [expr {$core_width * $core_height - ($core_width - $notch_x) * ($core_height - $notch_y)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core W %.2f H %.2f, notch %.2f x %.2f, L core %.0f um2, utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width - $notch_x}] [expr {$core_height - $notch_y}] \
    $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
