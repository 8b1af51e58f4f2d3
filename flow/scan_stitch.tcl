# SCAN STITCHING
# Eight chains, balanced within one flop, from scan_in[k] to scan_out[k]. The flops are cut into
# eight bands of equal count from west to east. Each band is split again at its median x, run
# north in its west half and back south in its east half, so that a chain starts and ends near
# the south edge. SDFH has only QN, so every chain inverts at each stage.
set chain_count 8
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 950 "scan stitching: $flop_count scan flops for $chain_count chains"
}

source [file join [file dirname [info script]] scan_ports.tcl]

set sorted [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set band [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size

    set half [expr {($size + 1) / 2}]
    set by_x [lsort -integer -index 1 $band]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $north $south] {
        lappend order [lindex $entry 0]
    }

    # A chain must not end on the reset synchroniser, whose first stage is asynchronous.
    if {[string match *u_reset_sync* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [chain_start $block "scan_in\[$chain\]"]
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set term [chain_end $block "scan_out\[$chain\]"]
    set old_net [$term getNet]
    $term disconnect
    $term connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old_net
    }
    utl::info FLW 951 "scan stitching: chain $chain has $size flops"
}

# SCAN OUTPUT BUFFERS
# The flow buffered the ports while scan_out was still tied low, so most chains end on a bare
# port. Each such port gets a buffer at its pin, so that no flop drives the pin's wire and load.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMax] + [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
utl::info FLW 953 "scan output buffers: $port_buffers"

# SCAN OUTPUT GATES
# Each chain ends on a flop without reset, so a bare scan_out would be unknown after reset and
# would toggle with the functional logic. An AND with scan_en ahead of each port buffer holds
# every scan_out low outside shift. Its scan_en input joins the scan enable tree built below.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
set gates 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set buffer_input [chain_end $block "scan_out\[$chain\]"]
    if {![string match *dbITerm* $buffer_input] || ![string match BUF* [[[$buffer_input getInst] getMaster] getName]]} {
        utl::error FLW 954 "scan stitching: scan_out\[$chain\] has no port buffer to gate"
    }
    set chain_net [$buffer_input getNet]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    $buffer_input disconnect
    $buffer_input connect $gated_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    lassign [[$buffer_input getInst] getLocation] x y
    $gate setLocation $x [expr {$y + [$block getDbUnitsPerMicron]}]
    $gate setPlacementStatus PLACED
    incr gates
}
utl::info FLW 959 "scan output gates: $gates"



# SCAN ENABLE TREE
# The tree from the scan swap was grouped by name. Now that the flops are placed it is rebuilt by
# location: the SE pins are split at the median of the longer side until a group holds at most
# 24 pins, each group gets an RVT BUFx4 at its centre, and the buffers are grouped the same way
# until scan_en drives at most 24 of them.
proc split_groups {items limit} {
    set groups {}
    set pending [list $items]
    while {[llength $pending] > 0} {
        set group [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[llength $group] <= $limit} {
            lappend groups $group
            continue
        }
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_enable [$block findNet scan_en]
set sinks {}
set old_buffers {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend old_buffers $inst
    }
}
foreach buffer $old_buffers {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![string match scan_enable_buffer_* [[$iterm getInst] getName]]} {
            lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
            $iterm disconnect
        }
    }
}
foreach buffer $old_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
foreach iterm [$scan_enable getITerms] {
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    $iterm disconnect
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set items $sinks
set level 0
set buffers 0
while {[llength $items] > 24} {
    set next {}
    set index 0
    foreach group [split_groups $items 24] {
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach item $group {
            lassign $item iterm item_x item_y
            $iterm connect $net
            incr x $item_x
            incr y $item_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    set items $next
    incr level
}
foreach item $items {
    [lindex $item 0] connect $scan_enable
}
utl::info FLW 952 "scan enable tree: [llength $sinks] pins, $buffers buffers in $level levels"
