# Usage: FLOORPLAN_DB=build/flow/placed.odb [FLOW_SETTINGS=flow] [FLOORPLAN_LIMITS=signoff/dbf.limits.toml] openroad -exit -no_init scripts/check_floorplan.tcl

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/placed.odb"}]
set settings_folder [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow"}]
set faults {}
set notes {}

proc fault {text} {
    global faults
    lappend faults $text
}

# FLOW SETTINGS
set settings {}
foreach file [glob -directory $settings_folder *.mk] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MACRO_CHANNEL MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        puts "check_floorplan: FAIL, $name is not set in $settings_folder"
        exit 1
    }
}
if {![file exists $database]} {
    puts "check_floorplan: FAIL, no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ROUTING LAYERS
set top_layer M7
set limits_file [expr {[info exists ::env(FLOORPLAN_LIMITS)] ? $::env(FLOORPLAN_LIMITS) : "signoff/dbf.limits.toml"}]
set limits [open $limits_file]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
    fault "signals start on [dict get $settings MIN_ROUTING_LAYER], not M2"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fault "signals end on [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    # Walk the wire's encoding: a segment lies between two points on the current
    # layer; a via may reach down to M1 pins but not above the top layer.
    $decoder begin $wire
    set segment 0
    set bad ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set top [[$decoder getTechVia] getTopLayer]
            if {[$top getRoutingLevel] > $highest} {
                set bad [$top getName]
            }
            set segment 1
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set top [[$decoder getVia] getTopLayer]
            if {[$top getRoutingLevel] > $highest} {
                set bad [$top getName]
            }
            set segment 1
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set layer [$decoder getLayer]
            set level [$layer getRoutingLevel]
            if {$segment && $level > 0 && ($level < $lowest || $level > $highest)} {
                set bad [$layer getName]
            }
            set segment 1
        } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                  || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set segment 0
        }
        if {$bad ne ""} {
            fault "net [$net getName] is routed on $bad"
            break
        }
    }
}
if {$wired == 0} {
    lappend notes "no signal routing yet"
}

# OUTLINE AND UTILISATION
set width [um [$core dx]]
set height [um [$core dy]]
if {$height < $width || $height > 1.4 * $width} {
    fault [format "core %.2f x %.2f um is outside the aspect range 1.0 to 1.4, long side west" $width $height]
}
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isBlock] || [$master getType] eq "CORE" || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $area / ($width * $height)}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
if {abs($utilization - $target) > 5.0} {
    fault [format "utilisation %.1f%% is more than 5 points from the planned %s%%" $utilization $target]
}

# MACRO WALL
set columns {
    {*luma_bank0* *luma_bank1*}
    {*luma_bank2* *luma_bank3*}
    {*chroma_bank0* *chroma_bank1*}
    {*quarter_luma* *quarter_chroma*}
}
set channel [expr {round([dict get $settings MACRO_CHANNEL] * $dbu)}]
set previous_east ""
set wall {}
foreach column $columns {
    set pair {}
    foreach pattern $column {
        set found {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fault "[llength $found] macros match $pattern"
            continue
        }
        lappend pair [lindex $found 0]
    }
    if {[llength $pair] != 2} {
        continue
    }
    lassign $pair south north
    foreach inst $pair {
        if {[$inst getOrient] ne "R0"} {
            fault "[$inst getName] is [$inst getOrient], not R0"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "[$inst getName] is not fixed"
        }
        lappend wall [$inst getBBox]
    }
    if {[[$south getBBox] yMin] != [$core yMin]} {
        fault "[$south getName] is not flush with the south edge"
    }
    if {[[$north getBBox] yMax] != [$core yMax]} {
        fault "[$north getName] is not flush with the north edge"
    }
    if {[[$south getBBox] xMin] != [[$north getBBox] xMin]} {
        fault "[$south getName] and [$north getName] are not in one column"
    }
    set west [[$south getBBox] xMin]
    set east [expr {max([[$south getBBox] xMax], [[$north getBBox] xMax])}]
    if {$previous_east ne "" && $west - $previous_east != $channel} {
        fault [format "channel west of [$south getName] is %.2f um, not %s um" [um [expr {$west - $previous_east}]] [dict get $settings MACRO_CHANNEL]]
    }
    set previous_east $east
}
if {$previous_east ne "" && $previous_east != [$core xMax]} {
    fault "the east column is not flush with the east edge"
}

# KEEP-OUTS
# Global placement leaves a few cells inside the halos for legalisation to move out, so a
# database from before legalisation is not judged here.
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set intruders 0
set legalised [expr {![info exists ::env(FLOORPLAN_STAGE)] || $::env(FLOORPLAN_STAGE) ne "global_place"}]
if {!$legalised} {
    lappend notes "keep-outs not judged before legalisation"
}
foreach inst [expr {$legalised ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $wall {
        if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo &&
            [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
            incr intruders
            if {$intruders <= 5} {
                fault "[$inst getName] lies inside a macro keep-out"
            }
        }
    }
}

# M6 OVER THE WALL
# The wall is the macros and the channels between neighbouring columns. Over each macro M6
# carries only the macro grid's short straps: each lies within the macro and its 1 um halo, a
# rail has at most one in any 10.8 um, and it has one at least every 11 um along the macro (and
# within 11 um of its ends), so that every M5 strap joins M7 that often. A channel keeps at most
# one strap pair in 10.8 um, which feeds its rows.
set macro_boxes {}
set channel_boxes {}
foreach box $wall {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $wall {
        set gap [expr {[$other xMin] - [$box xMax]}]
        set bottom [expr {max([$box yMin], [$other yMin])}]
        set top [expr {min([$box yMax], [$other yMax])}]
        if {$gap > 0 && $gap <= $channel && $top > $bottom} {
            lappend channel_boxes [list [$box xMax] $bottom [$other xMin] $top]
        }
    }
}
proc overlaps {shape area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0}]
}
set joint_pitch [expr {round(11.0 * $dbu)}]
set strap_pitch [expr {round(10.8 * $dbu)}]
set grid_halo [expr {round(1.0 * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "no $name net"
        continue
    }
    set straps [lrepeat [llength $channel_boxes] 0]
    set over [lrepeat [llength $macro_boxes] {}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
                continue
            }
            # Via landing pads under 1 um are allowed, since they block only a few tracks.
            if {[$shape getWireShapeType] eq "DRCFILL" && [$shape getDX] < $dbu && [$shape getDY] < $dbu} {
                continue
            }
            for {set index 0} {$index < [llength $macro_boxes]} {incr index} {
                lassign [lindex $macro_boxes $index] x0 y0 x1 y1
                if {![overlaps $shape [lindex $macro_boxes $index]]} {
                    continue
                }
                if {[$shape xMin] < $x0 - $grid_halo || [$shape xMax] > $x1 + $grid_halo} {
                    fault [format "$name M6 shape at (%.2f, %.2f) lies over a macro and reaches beyond it" \
                        [um [$shape xMin]] [um [$shape yMin]]]
                } else {
                    lset over $index [concat [lindex $over $index] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
            for {set index 0} {$index < [llength $channel_boxes]} {incr index} {
                if {[overlaps $shape [lindex $channel_boxes $index]]} {
                    lset straps $index [expr {[lindex $straps $index] + 1}]
                }
            }
        }
    }
    for {set index 0} {$index < [llength $macro_boxes]} {incr index} {
        lassign [lindex $macro_boxes $index] x0 y0 x1 y1
        set previous $y0
        set centres [lsort -integer -unique [lindex $over $index]]
        foreach centre [concat $centres $y1] {
            if {$centre - $previous > $joint_pitch} {
                fault [format "$name has no M6 joint over the macro at (%.2f, %.2f) between y = %.2f and %.2f um" \
                    [um $x0] [um $y0] [um $previous] [um $centre]]
            }
            if {$centre != $y1 && $previous != $y0 && $centre - $previous < $strap_pitch - $grid_halo} {
                fault [format "$name M6 straps over the macro at (%.2f, %.2f) are %.2f um apart at y = %.2f um, closer than 10.8" \
                    [um $x0] [um $y0] [um [expr {$centre - $previous}]] [um $centre]]
            }
            set previous $centre
        }
    }
    for {set index 0} {$index < [llength $channel_boxes]} {incr index} {
        lassign [lindex $channel_boxes $index] x0 y0 x1 y1
        set allowed [expr {int(($y1 - $y0) / (10.8 * $dbu)) + 1}]
        if {[lindex $straps $index] > $allowed} {
            fault [format "$name has %d M6 straps in the channel at (%.2f, %.2f), more than %d" \
                [lindex $straps $index] [um $x0] [um $y0] $allowed]
        }
    }
}

# PINS
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
proc pin_box {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
        return {}
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set input_group [concat [bus in_data 40] [bus in_type 2] in_line_end in_stripe_start in_stripe_end in_valid in_ready]
set output_group [concat [bus out_data 40] [bus out_type 2] out_line_end out_stripe_start out_stripe_end out_valid out_ready]
set last -1
foreach name [concat $input_group $output_group] {
    set box [pin_box $block $name]
    if {$box eq ""} {
        fault "$name has no pin"
        continue
    }
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "M4" || $x0 != [$die xMin]} {
        fault "$name is not on the west edge on M4"
    }
    if {$y0 <= $last} {
        fault "$name is out of order on the west edge"
    }
    set last $y0
    set in_south [expr {$y1 <= $middle}]
    if {($name in $input_group) != $in_south} {
        fault "$name is in the wrong half of the west edge"
    }
}
set last -1
foreach name [concat clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]] {
    set box [pin_box $block $name]
    if {$box eq ""} {
        fault "$name has no pin"
        continue
    }
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "M5" || $y0 != [$die yMin]} {
        fault "$name is not on the south edge on M5"
    }
    if {$x0 <= $last} {
        fault "$name is out of order on the south edge"
    }
    set last $x0
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters to each SI pin, and at
# its end through the AND gate that holds scan_out low outside shift. Each load is {kind object
# gated}, where gated tells whether the path passed the A input of an AND2 whose B input is
# driven from scan_en.
proc driven_from_port {net port {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth > 8} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set input [[$iterm getInst] findITerm A]
            if {[$input getNet] ne "NULL"} {
                return [driven_from_port [$input getNet] $port [expr {$depth + 1}]]
            }
        }
    }
    return 0
}
proc scan_loads {net {gated 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend loads [list flop $inst $gated]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] $gated]
                }
            }
        } elseif {[regexp {^AND2} $master] && $pin eq "A"} {
            set enable [[$inst findITerm B] getNet]
            set output [$inst findITerm Y]
            if {$enable ne "NULL" && [driven_from_port $enable scan_en] && [$output getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$output getNet] 1]
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend loads [list port $port $gated]
        }
    }
    return $loads
}
set flop_count 0
set unstitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
        if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
            incr unstitched
        }
    }
}
if {$flop_count == 0} {
    fault "the block has no scan flops"
} elseif {$unstitched == $flop_count} {
    lappend notes "scan chains are not stitched yet"
} else {
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set loads [scan_loads [$port getNet]]
        set length 0
        set last_flop ""
        while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length <= $flop_count} {
            set last_flop [lindex $loads 0 1]
            incr length
            set loads [scan_loads [[$last_flop findITerm QN] getNet]]
        }
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port" || [[lindex $loads 0 1] getName] ne "scan_out\[$chain\]"} {
            fault "chain $chain from scan_in\[$chain\] does not end on scan_out\[$chain\]"
        } elseif {![lindex $loads 0 2]} {
            fault "scan_out\[$chain\] is not gated by scan_en"
        }
        if {$last_flop ne "" && [string match *u_reset_sync* [$last_flop getName]]} {
            set data [[$last_flop findITerm D] getNet]
            foreach source [$data getBTerms] {
                if {[$source getName] eq "rst_n"} {
                    fault "chain $chain ends on the first stage of the reset synchroniser"
                }
            }
        }
        lappend lengths $length
    }
    if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
        fault "the chains hold [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fault "chain lengths $lengths are not balanced within one flop"
    }
    lappend notes "chains $lengths"
}

# VERDICT
puts [format "check_floorplan: %s, core %.2f x %.2f um, utilisation %.1f%%, %d macros" $database $width $height $utilization [llength $macros]]
foreach note $notes {
    puts "check_floorplan: note, $note"
}
foreach text $faults {
    puts "check_floorplan: FAIL, $text"
}
if {[llength $faults] > 0} {
    exit 1
}
puts "check_floorplan: PASS"
