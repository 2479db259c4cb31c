# The hand-off views as the chip reads them: the LEF, the corner's timing models and the mode's written SDC
# around one instance of the block, against the floorplan's outline and the RTL's ports.
set folder [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "build/views"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/check-views"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures 0

proc result {section passed detail} {
    puts "check_views: $::corner $::mode $section [expr {$passed ? "PASS" : "FAIL"}] $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc near {value target} {
    return [expr {abs($value - $target) <= 0.005}]
}

# ports of the RTL
set file [open rtl/homam_sqr.sv]
set text [read $file]
close $file
set header [string range $text [string first "module homam_sqr" $text] [string first ");" $text]]
set ports {}
set bits {}
foreach {all direction msb lsb name} [regexp -all -inline {(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $header] {
    lappend ports [list $direction $msb $name]
    if {$msb eq ""} {
        dict set bits $name $direction
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
}

# outline of the floorplan
set settings {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(HOMAM_\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
set die_width [dict get $settings HOMAM_DIE_WIDTH]
set die_height [dict get $settings HOMAM_DIE_HEIGHT]
set notch_x [expr {$die_width - [dict get $settings HOMAM_NOTCH_WIDTH]}]
set notch_y [expr {$die_height - [dict get $settings HOMAM_NOTCH_HEIGHT]}]

# abstract
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $folder/homam_sqr.lef
set master [[ord::get_db] findMaster homam_sqr]
set units [expr {double([[ord::get_db] getDbuPerMicron])}]
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]
set corner_x 0.0
set corner_y 0.0
set layers {}
set in_notch 0
foreach box [$master getObstructions] {
    set x1 [expr {[$box xMin] / $units}]
    set y1 [expr {[$box yMin] / $units}]
    set x2 [expr {[$box xMax] / $units}]
    set y2 [expr {[$box yMax] / $units}]
    dict set layers [[$box getTechLayer] getName] 1
    if {$x2 > $notch_x + 0.005 && $y2 > $notch_y + 0.005} {
        incr in_notch
    }
    if {$y2 > $notch_y + 0.005} {
        set corner_x [expr {max($corner_x, $x2)}]
    }
    if {$x2 > $notch_x + 0.005} {
        set corner_y [expr {max($corner_y, $y2)}]
    }
}
result outline [expr {[near $width $die_width] && [near $height $die_height] && [near $corner_x $notch_x] \
    && [near $corner_y $notch_y] && $in_notch == 0 && [llength $layers] > 0 && ![dict exists $layers TopMetal2]}] \
    [format "%.2f x %.2f um, inner corner of the notch at %.2f, %.2f (floorplan %.2f x %.2f, %.2f, %.2f), %d obstructions in the notch, obstructed %s" \
    $width $height $corner_x $corner_y $die_width $die_height $notch_x $notch_y $in_notch [join [dict keys $layers] ,]]

# pins of the abstract
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                dict set supplies "$name [$mterm getSigType]" [[$box getTechLayer] getName]
            }
        }
        continue
    }
    lappend lef_pins $name
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $bits $name] || [dict get $bits $name] ne $direction} {
        result lef_pin 0 "$name ($direction) is no port of the RTL"
    }
}
set missing {}
foreach name [dict keys $bits] {
    if {$name ni $lef_pins} {
        lappend missing $name
    }
}
result lef_pins [expr {[llength $missing] == 0 && [llength $lef_pins] == [dict size $bits]}] \
    "[llength $lef_pins] signal pins, [dict size $bits] RTL port bits, [llength $missing] missing [join $missing]"
result supply_pins [expr {[lsort [dict keys $supplies]] eq {{VDD POWER} {VSS GROUND}} \
    && [lsort -unique [dict values $supplies]] eq "TopMetal1"}] [join [lmap {name layer} $supplies {list $name on $layer}] ", "]
if {[llength $missing] > 0 || [llength $lef_pins] != [dict size $bits]} {
    puts "check_views: FAIL $failures problems; the wrapper cannot be linked to an abstract that lacks ports"
    exit 1
}

# timing models of both modes
# Pins and arcs are read from the text of both models, since a timer that reads two libraries with one cell
# takes the second for another corner of the first.
set arcs {}
foreach model_mode {func shift} {
    set file [open $folder/homam_sqr_${model_mode}_$corner.lib]
    set model_pins {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name] && $name ni {VDD VSS}} {
            lappend model_pins $name
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            dict lappend arcs "$model_mode $name" $type
        }
    }
    close $file
    result model_pins_$model_mode [expr {[lsort $model_pins] eq [lsort [dict keys $bits]]}] \
        "[llength $model_pins] pins in homam_sqr_${model_mode}_$corner against [dict size $bits] RTL port bits"
}
set stdcell_view [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$stdcell_view.lib
read_liberty $folder/homam_sqr_${mode}_$corner.lib

# wrapper
file mkdir $work
set wrapper $work/homam_sqr_wrapper.v
set file [open $wrapper w]
puts $file "module homam_sqr_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    lassign $port direction msb name
    puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:0\] $name;"}]
}
puts $file "  homam_sqr u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design homam_sqr_wrapper

# ports listed without arcs
# Inputs that reach no register and outputs tied to a constant have no arc and no path. The sign-off
# configuration lists them for its structure check, and they are taken from there.
set allowed {}
set file [open signoff/homam_sqr.toml]
foreach {all names} [regexp -all -inline -line {^what = "(?:unread_input|constant_output)"\nnames = \[(.*)\]$} [read $file]] {
    lappend allowed {*}[regsub -all {[",]} $names " "]
}
close $file

# constraints
# The written SDC must read on its own, with no procedure, variable or inner pin of the block.
set sdc $folder/homam_sqr_${mode}_$corner.sdc
set file [open $sdc]
set text [read $file]
close $file
set foreign [regexp -all -line {^\s*(source|proc|set\s|if\s|foreach)|\$|get_pins|get_nets|get_cells|-reference_pin} $text]
result sdc_alone [expr {$foreign == 0}] "$foreign lines in $sdc need more than the block's ports and clocks"
read_sdc $sdc
set constants [lmap {line name} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $text] {set name}]

set warnings {}
foreach warning [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lmap object [lrange $warning 1 end] {expr {$object in $allowed ? [continue] : $object}}]
    if {[llength $objects] > 0 || [llength $warning] == 1} {
        lappend warnings "[lindex $warning 0] [join [lrange $objects 0 9]]"
    }
}
result check_setup [expr {[llength $warnings] == 0}] [join $warnings "; "]

# Every port other than this mode's clocks and constants needs a -max and a -min delay, which check_setup does
# not ask for.
set sides {}
foreach {all options name} [regexp -all -inline -line {^set_(?:input|output)_delay \S+ (.*)\[get_ports \{(\S+)\}\]$} $text] {
    foreach side {max min} {
        if {[string first -$side $options] >= 0 || ![regexp -- {-m(ax|in) } $options]} {
            dict set sides $name $side 1
        }
    }
}
set one_sided {}
foreach name [dict keys $bits] {
    if {[llength [get_clocks -quiet $name]] == 0 && $name ni $constants
        && (![dict exists $sides $name max] || ![dict exists $sides $name min])} {
        lappend one_sided $name
    }
}
result port_delays [expr {[llength $one_sided] == 0}] "[llength $one_sided] ports without both a -max and a -min delay [join $one_sided]"

# every port has an arc, a clock insertion delay or a constant
# A clock of this mode needs both insertion delays in this mode's model. Any other port needs an arc in the
# model of either mode, since the functional clocks have none in shift mode and scan_clk none in functional
# mode.
set bare {}
foreach name [dict keys $bits] {
    set roles {}
    foreach model_mode {func shift} {
        if {[dict exists $arcs "$model_mode $name"]} {
            lappend roles {*}[dict get $arcs "$model_mode $name"]
        }
    }
    if {[llength [get_clocks -quiet $name]] > 0} {
        set roles [expr {[dict exists $arcs "$mode $name"] ? [dict get $arcs "$mode $name"] : {}}]
        if {"min_clock_tree_path" ni $roles || "max_clock_tree_path" ni $roles} {
            lappend bare $name
        }
    } elseif {[llength $roles] == 0 && $name ni $constants && $name ni $allowed} {
        lappend bare $name
    }
}
result port_arcs [expr {[llength $bare] == 0}] \
    "[dict size $bits] ports, [llength $constants] held constant, [llength $allowed] listed as unread or constant, [llength $bare] without arc [join $bare]"

if {$failures > 0} {
    puts "check_views: FAIL $failures problems at the $corner corner in $mode mode"
    exit 1
}
puts "check_views: PASS at the $corner corner in $mode mode"
