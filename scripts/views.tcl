# Hand-off views of the routed block for one corner a session, since a session with several corners gives the
# fast view the slow clock-to-output. The corner-free views (netlist, LEF, SDC) are written with the slow corner.
set database $::env(VIEWS_DATABASE)
set folder $::env(VIEWS_FOLDER)
set corner $::env(VIEWS_CORNER)
# the flow and sign-off read the platform's copy of the cell library, a revision older than the kit's
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C]]
lassign [dict get $views $corner] stdcell_view sram_view
file mkdir $folder

read_liberty $stdcell_lib/$stdcell_view.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_$sram_view.lib
}
read_db $database

# constraints
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc flow/constraints/homam_sqr.sdc

# parasitics
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/homam_sqr_$corner.spef

# timing model
# The model is written without the SDC's driving cells, which would otherwise count into every input arc.
set_drive 0 [all_inputs]
write_timing_model -library_name homam_sqr_$corner $folder/homam_sqr_$corner.lib

# corner-free views
if {$corner eq "slow"} {
    write_verilog $folder/homam_sqr.v
    write_abstract_lef -bloat_occupied_layers $folder/homam_sqr.lef
    file copy -force flow/constraints/homam_sqr.sdc $folder/homam_sqr.sdc
    file copy -force flow/constraints/homam_sqr_shift.sdc $folder/homam_sqr_shift.sdc
}
