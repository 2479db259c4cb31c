# scan flops
# scan_replace crashes on IHP once the grid exists, so each flop is swapped here by odb, keeping its name. SCD
# takes the flop's own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach flop [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_([12])$} [[$flop getMaster] getName] -> short drive]} {
        continue
    }
    set name [$flop getName]
    $flop rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbp${short}_$drive] $name]
    foreach pin [$flop getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan_flop findITerm SCD] connect [$output getNet]
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $flop
    incr scan_flops
}
puts "scan_replace: $scan_flops flops swapped for scan flops"
