# sram clock pins
# The tree builder gives macro sinks a tree of their own, which clocks the SRAMs ahead of their registers. Their
# clock pins leave the net here and join leaf nets of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin ni {A_CLK B_CLK} || $net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"

