# SRAM CLOCK PINS
# The tree builder would put the eight macros on a tree of their own and balance it only coarsely
# against the registers. Their clock pins are taken off the clock net here and joined to the
# register tree in POST_CTS_TCL.
set block [ord::get_db_block]
set ::dbf_sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 960 "[$inst getName] has no connected clk pin"
    }
    lappend ::dbf_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
if {[llength $::dbf_sram_clock_pins] != 8} {
    utl::error FLW 961 "found [llength $::dbf_sram_clock_pins] SRAM clock pins, expected 8"
}

# CLOCK WIRES
# The global route puts the tree on M4 to M7. Its wires are estimated with the resistance of M5
# and M6, the middle two of those layers, not with the platform's mean of 51 ohm/um.
set_wire_rc -clock -layers {M5 M6}

# CLOCK GATE SPLIT
# A clock gate serves one register group of the RTL, and placement may spread a group over the
# die (a loader row's registers sit both by the wall and by the gather). The tree builder then
# hangs the whole group on one leaf net behind the gate, and the long leaf wire, not the load,
# broke the 60 ps clock-pin slew. Each gate whose sinks spread over more than DBF_GATE_SPREAD um
# (half-perimeter of their box) is cloned: its sinks are split at the median of the box's longer
# side until every part is within that spread, and each part gets a copy of the gate, with the
# same clock, enable and test enable, at the part's centre. Legalisation follows the tree.
proc gate_sink_groups {items limit dbu} {
    set groups {}
    set pending [list $items]
    while {[llength $pending] > 0} {
        set group [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$wide + $tall <= $limit * $dbu || [llength $group] < 4} {
            lappend groups $group
            continue
        }
        set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
}

set spread $::env(DBF_GATE_SPREAD)
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set split_gates 0
set clones 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $sinks] < 4} {
        continue
    }
    set groups [gate_sink_groups $sinks $spread [$block getDbUnitsPerMicron]]
    if {[llength $groups] < 2} {
        continue
    }
    incr split_gates
    # The largest part stays on the original gate, which moves to its centre.
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach item $group {
            incr x [lindex $item 1]
            incr y [lindex $item 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$clone findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "[$output getName]_part$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr index
    }
}
utl::info FLW 964 "clock gate split: $split_gates of [llength $gates] gates spread over $spread um, $clones copies added"
