# nets that an extraction leaves in parts
# OpenROAD's extraction orders each net's routed shapes into a tree before it measures them. On the detailed
# route of run route-003af38 that ordering ended one branch of net54876 at (1301.28, 1725.36) um, a point where
# five shapes of the other branch meet, without joining the two, so three of the net's eight loads had no
# resistive path to the driver in the SPEF although the layout connects them (LVS passes). Sign-off extracts the
# same way. spef_split_nets returns the nets of a SPEF whose pins do not all lie in one resistive network.
proc spef_split_nets {file} {
    set channel [open $file]
    set names [dict create]
    set section ""
    set split {}
    while {[gets $channel line] >= 0} {
        if {$line eq ""} {
            continue
        }
        switch -glob -- $line {
            {\*NAME_MAP*} { set section map; continue }
            {\*D_NET *} {
                set section net
                set net [lindex $line 1]
                set pins {}
                array unset parent
                continue
            }
            {\*CONN*} { set section conn; continue }
            {\*CAP*} { set section cap; continue }
            {\*RES*} { set section res; continue }
            {\*END*} {
                set roots [dict create]
                foreach pin $pins {
                    set node $pin
                    while {[info exists parent($node)] && $parent($node) ne $node} {
                        set node $parent($node)
                    }
                    dict set roots $node 1
                }
                if {[dict size $roots] > 1} {
                    set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
                    lappend split [string map {\\ ""} $name]
                }
                set section ""
                continue
            }
            {\**} {
                if {$section eq "map"} {
                    dict set names [lindex $line 0] [lindex $line 1]
                    continue
                }
                if {$section eq "conn" && [regexp {^\*[IP]\s+(\S+)} $line -> pin]} {
                    lappend pins $pin
                }
                continue
            }
        }
        if {$section eq "res" && [llength $line] >= 4} {
            set a [lindex $line 1]
            set b [lindex $line 2]
            foreach node [list $a $b] {
                if {![info exists parent($node)]} {
                    set parent($node) $node
                }
            }
            while {$parent($a) ne $a} { set a $parent($a) }
            while {$parent($b) ne $b} { set b $parent($b) }
            set parent($a) $b
        }
    }
    close $channel
    return $split
}
