# One corner and mode a session, because a session with several corners gives the fast model the slow
# clock-to-output. The slow functional session also writes the netlist and the abstract.
set database $::env(VIEWS_DATABASE)
set folder $::env(VIEWS_FOLDER)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc [dict get {func flow/constraints/homam_sqr.sdc shift flow/constraints/homam_sqr_shift.sdc} $mode]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# the flow and sign-off read the platform's copy of the cell library, a revision older than the kit's
set stdcell_lib $platform/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88]]
lassign [dict get $views $corner] stdcell_view sram_view capacitance_scale
file mkdir $folder

read_liberty $stdcell_lib/$stdcell_view.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_$sram_view.lib
}
read_db $database
set block [ord::get_db_block]

# parasitics
# The functional session extracts and the shift session reads its SPEF. Wire capacitance is scaled as sign-off
# scales its extraction at this corner, and the SPEF is read back because the extractor leaves the timer
# without parasitics.
set spef $folder/homam_sqr_$corner.spef
if {$mode eq "func"} {
    source scripts/extraction.tcl
    adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
    write_spef $spef
}
read_spef $spef

# constraints
# Read as sign-off reads them: the SPEF again after the SDC, whose port budgets ask for arrivals before the
# loads are set.
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# constraints for integration
# The mode file takes each port budget from the register nearest the mean clock arrival. The written file
# gives the same time as a plain delay with its source latency included: the reference register's late clock
# arrival for a -max delay and its early one for a -min delay, as the timer reads a reference pin.
set written $folder/homam_sqr_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $written.raw
set input [open $written.raw]
set output [open $written w]
puts $output "# $mode mode at the $corner corner, from $sdc on [file tail $database]; written by scripts/views.tcl"
set flattened 0
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(.+)\}\] (.*)$}
sta::worst_slack_cmd max
foreach line [split [read $input] "\n"] {
    if {[string match "current_design *" $line]} {
        continue
    }
    if {[regexp $pattern $line -> command direction value clock options reference rest]} {
        if {[regexp -- {-max} $options] == [regexp -- {-min} $options]} {
            error "views: $command names neither -min nor -max alone: $line"
        }
        set late [regexp -- {-max} $options]
        set vertex [lindex [[sta::find_pin $reference] vertices] 0]
        set arrivals [::clock_arrival::edges $vertex rise [expr {$late ? "max" : "min"}]]
        set key [list $clock default rise]
        if {![dict exists $arrivals $key]} {
            error "views: no $clock arrival at $reference"
        }
        set arrival [expr {[dict get $arrivals $key] * 1e9}]
        set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set line [format "%s %.4f -clock \[get_clocks {%s}\] -source_latency_included %s%s" $command $delay $clock \
            $options $rest]
        incr flattened
    }
    if {[string match "*-reference_pin*" $line] || [string match "*\$::env*" $line]} {
        error "views: left in the written constraints: $line"
    }
    puts $output $line
}
close $input
close $output
file delete $written.raw
puts "views: $written, $flattened port delays taken from a reference register"

# timing model
# The model is written without the SDC's driving cells, which would otherwise count into every input arc.
set_drive 0 [all_inputs]
write_timing_model -library_name homam_sqr_${mode}_$corner -cell_name homam_sqr $folder/homam_sqr_${mode}_$corner.lib

if {$corner ne "slow" || $mode ne "func"} {
    exit
}

# netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $folder/homam_sqr.v

# abstract
# The L-shaped die leaves an obstruction over the notch on every layer, TopMetal2 included, and the abstract
# writer covers the whole bounding box on each layer that holds a shape. Both would keep the chip out of the
# notch and off TopMetal2, so the notch obstructions go first and each layer's obstruction is then cut to the L.
source flow/scripts/l_outline.tcl
set outline [l_outline]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] / $units >= [dict get $outline die_notch_x] && [$box yMin] / $units >= [dict get $outline die_notch_y]} {
        odb::dbObstruction_destroy $obstruction
    }
}
set lef $folder/homam_sqr.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

set legs [format "RECT %.3f %.3f %.3f %.3f ;\n     RECT %.3f %.3f %.3f %.3f ;" \
    [dict get $outline die_left] [dict get $outline die_bottom] [dict get $outline die_right] \
    [dict get $outline die_notch_y] [dict get $outline die_left] [dict get $outline die_notch_y] \
    [dict get $outline die_notch_x] [dict get $outline die_top]]
set input [open $lef.raw]
set output [open $lef w]
set in_obstructions 0
set layers {}
foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
        puts $output $line
        puts $output "     $legs"
        continue
    } elseif {$in_obstructions && [regexp {^\s*RECT } $line]} {
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $lef.raw
if {"TopMetal2" in $layers || [llength $layers] == 0} {
    error "views: abstract obstructs [join $layers {, }]"
}
puts "views: $lef, the L obstructs [join $layers {, }]"
