set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/results/ihp-sg13g2/homam_sqr/base/6_final.odb"}]
set limit_pct [expr {[info exists ::env(CHECK_LIMIT_PCT)] ? $::env(CHECK_LIMIT_PCT) : 8.0}]

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cell areas
# Hold repair names every buffer that it inserts hold<N>. Fillers and macros are no standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    puts "hold_share: FAIL no standard cells in $database"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d hold buffers, %.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit %.2f%%)" \
    $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts "hold_share: FAIL"
    exit 1
}
puts "hold_share: PASS"
