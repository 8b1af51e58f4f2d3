# ROUTED-DATABASE ECO
# Timing is read from the block's own extraction at both corners. New and resized cells are the
# only ones that move, and only the nets on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(DBF_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# The extraction ran in a session of its own (eco_extract.tcl), since extract_parasitics
# rewrites every routed wire of the database that it runs on. On R18's block the router's first
# sweep then found 3,065,341 markers by 30% of the die, and none by that point on the same
# database without it.
set spef [file join $::env(OBJECTS_DIR) 5_4_eco_before.spef]
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}
source [file join [file dirname [info script]] eco_record.tcl]
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SCAN OUTPUT GATES
# Scan stitching put an AND with scan_en ahead of every scan_out port buffer. The ECO only
# checks that they are there.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set gated 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input_net [[[$iterm getInst] findITerm A] getNet]
            foreach driver [$input_net getITerms] {
                if {[$driver isOutputSignal] && [string match scan_out_gate_* [[$driver getInst] getName]]} {
                    set gated 1
                }
            }
        }
    }
    if {!$gated} {
        utl::error FLW 982 "[$bterm getName] has no scan_out gate ahead of its port buffer"
    }
}

# CLOCK LEAVES
# The sign-off holds every register clock pin to 60 ps of slew at TT. A leaf whose clock pins
# pass 60 ps at the slow corner gets a copy of its buffer. The flow loads no typical corner, and
# on R15's routed block such leaves read 1.10 to 1.18 times slower at SS than at TT, so 60 ps at
# SS is about 52 ps at TT. Its sinks are split at the median of
# their box's longer side, and the copy drives the half farther from the buffer, from the
# buffer's own input net. The leaf net is routed again with the copy's nets.
set ::dbf_eco_nets {}
set leaf_limit 60.0
set leaves {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $leaf_limit} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set leaves [$net getName] $net
    }
}
set split_leaves 0
dict for {name net} $leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
        utl::warn FLW 983 "clock leaf $name: a single sink or no buffer driver, left as it is"
        continue
    }
    set xs [lmap item $sinks {lindex $item 1}]
    set ys [lmap item $sinks {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [$driver getLocation] driver_x driver_y
    set centres {}
    foreach group [list $low $high] {
        set x 0
        set y 0
        foreach item $group {
            incr x [lindex $item 1]
            incr y [lindex $item 2]
        }
        lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
    set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}}]
    set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set group [lindex [list $low $high] $far]
    lassign [lindex $centres $far] x y

    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set copy_net [odb::dbNet_create $block "${name}_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend ::dbf_eco_nets $net
    incr split_leaves
}
utl::info FLW 984 "clock leaves: [dict size $leaves] leaf nets over $leaf_limit ps at the slow corner, $split_leaves split"

# REPAIRS
# The repairs follow the leaf splits, so that hold and setup are judged with the clock arrivals
# that the split leaves give. Run in the other order (R33), a split copy that drove half of its
# leaf clocked the launching register earlier after the hold repair, and one scan path into
# chroma bank 1 missed hold at FF by 0.1 ps at sign-off, where the repair had left +10 ps.
# The nets that a split changes have no parasitics until they are routed again.
# scan_en is held at 0 by case analysis, which hides the slew of its buffer tree from repair.
# The tree is repaired with scan_en free, and the case analysis is set again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZATION
# Cells that kept their place and size are locked, so that legalization moves only new and
# resized cells and the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [dict get $before $name] location master
    if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net $::dbf_eco_nets {
    dict set changed [$net getName] $net
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] location master
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}
set cleared 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 981 "[dict size $changed] nets changed, $cleared routed nets cleared"
eco_note "cells added $added, resized $resized, moved only $moved; nets changed [dict size $changed], of them routed before and cleared $cleared"
global_route -end_incremental

# FILL
# The router runs in a session of its own (eco_route.tcl) on the database written here.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
