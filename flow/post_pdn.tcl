# WALL CHANNELS
# pdngen leaves short M6 straps, with their V5 and V6 vias, in the channels between macro
# columns. Every second pair is removed so that most M6 tracks cross the wall. The pairs kept,
# 10.8 um apart, lie on the same tracks as the wall's own M6 pairs over the macros (flow/pdn.tcl).
# With none, the channels' rows reached the grid only along their M5 straps to the corridor, and
# the static drop at a channel's far end was 15%; with one pair in 21.6 um, the drop estimate
# for the channels' rows was 2.9% of VDD once the macros' own drop was fixed, and 1.5% with one
# pair in 10.8 um.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set channels {}
set widest [expr {round(($::env(MACRO_CHANNEL) + 1.0) * [$block getDbUnitsPerMicron])}]
foreach west $macros {
    foreach east $macros {
        set gap [expr {[$east xMin] - [$west xMax]}]
        set bottom [expr {max([$west yMin], [$east yMin])}]
        set top [expr {min([$west yMax], [$east yMax])}]
        if {$gap > 0 && $gap <= $widest && $top > $bottom} {
            lappend channels [list [$west xMax] $bottom [$east xMin] $top]
        }
    }
}

proc inside_channel {box channels} {
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

proc touches_m6 {box} {
    if {![$box isVia]} {
        return [expr {[[$box getTechLayer] getName] eq "M6"}]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [expr {[[$via getBottomLayer] getName] eq "M6" || [[$via getTopLayer] getName] eq "M6"}]
}

set core_bottom [[$block getCoreArea] yMin]
set strap_pitch [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
proc kept_strap {box core_bottom strap_pitch} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2 - $core_bottom}]
    return [expr {($centre / $strap_pitch) % 2 == 0}]
}

set removed 0
set kept 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[touches_m6 $box] && [inside_channel $box $channels]} {
                if {[kept_strap $box $core_bottom $strap_pitch]} {
                    incr kept
                    continue
                }
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
utl::info FLW 960 "wall channels: [llength $channels] channels, $removed M6 shapes and vias removed, $kept kept"

# CHECKS
source [file join [file dirname [info script]] checks.tcl]
require_legal_macros
require_connected_supplies -floorplanning
require_constrained_endpoints
