# single-load rebuffer cells
# Setup repair can leave strings of rebuffer cells, each with one load and driven from a net with one load, on a
# path that it then fails to close. This gives their names. An empty list must not reach remove_buffers, which then
# strips every buffer, the clock trees too.
proc single_load_rebuffers {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            lappend loads [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? 1 : [continue]}
            }]]}]
        }
        if {$loads eq {1 1}} {
            lappend chain [$inst getName]
        }
    }
    return $chain
}
