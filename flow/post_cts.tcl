# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again here. The flow unsets SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(DBF_FUNC_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# SRAM CLOCK PINS
# Each macro's clock pin gets an RVT buffer of its own beside the pin. The buffer's input joins
# the free tree (never a net behind a clock gate) on the net whose arrival, with the buffer and
# the branch to it, comes closest to 40 ps ahead of the registers' mean latency at the fast
# corner, where hold is checked. The lead is set there because the macro's 50 ps hold comes from
# its typical-only view and does not shrink with the corner, while a lead set at the slow corner
# shrinks to about 0.56 of itself at the fast one (the ratio of the tree's latencies): planned
# at 40 ps slow, it left the write-data pins 7 ps short of hold at FF after routing. At the slow
# corner the lead comes to about 70 ps, which the write path into the macro (one register beside
# it) can spare, and the read path gains it. The estimate is corrected by the measured arrival
# for up to three rounds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latency_sum 0.0
set latency_count 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival]} {
        set latency_sum [expr {$latency_sum + $arrival}]
        incr latency_count
    }
}
if {$latency_count == 0} {
    utl::error FLW 962 "no register clock pin has a clock arrival"
}
set ::dbf_register_latency [expr {$latency_sum / $latency_count}]
set target [expr {$::dbf_register_latency - 40.0}]
set slow_sum 0.0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        set slow_sum [expr {$slow_sum + $arrival}]
    }
}
set slow_latency [expr {$slow_sum / $latency_count}]

# free tree nets, each with its driver's arrival and the places of its pins
set free_nets [list [[$block findBTerm clk] getNet]]
set candidates {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
    set net [lindex $free_nets $index]
    set places {}
    foreach iterm [$net getITerms] {
        lappend places [[$iterm getInst] getLocation]
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {(![string match BUF* $master] && ![string match INV* $master]) || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
        }
        lappend free_nets [[$inst findITerm Y] getNet]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_min_rise]
        if {[string is double -strict $arrival]} {
            lappend candidates [list $net $arrival $places]
        }
    }
}

proc branch_distance {places x y} {
    set nearest 1e30
    foreach place $places {
        lassign $place place_x place_y
        set nearest [expr {min($nearest, abs($place_x - $x) + abs($place_y - $y))}]
    }
    return $nearest
}

# About 17 ps for the buffer and 1 ps for every 17 um of branch, at FF. Each macro takes a net of
# its own, so that one branch does not slow another.
proc choose_branch {candidates x y dbu wanted taken} {
    set best {}
    set best_error 1e30
    foreach candidate $candidates {
        lassign $candidate net arrival places
        if {[lsearch -exact $taken [$net getName]] >= 0} {
            continue
        }
        set distance [expr {[branch_distance $places $x $y] / double($dbu)}]
        if {$distance > 100.0} {
            continue
        }
        set error [expr {abs($arrival + 17.0 + $distance / 17.0 - $wanted)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    return $best
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set sram_buffers {}
set index 0
foreach entry $::dbf_sram_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {[[$inst getBBox] xMin] - 2 * $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    lappend sram_buffers [list $inst $buffer $x $y $target]
    incr index
}

proc attach_branch {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

# Each round measures every macro and keeps the branch that came closest to the target.
set report [open [file join $::env(REPORTS_DIR) sram_clock.rpt] w]
puts $report [format "register mean latency %.1f ps at FF (%.1f ps at SS), SRAM target %.1f ps at FF" \
    $::dbf_register_latency $slow_latency $target]
set best_branch {}
for {set round 1} {$round <= 3} {incr round} {
    set taken {}
    foreach item $sram_buffers {
        lassign $item inst buffer x y wanted
        set branch [choose_branch $candidates $x $y $dbu $wanted $taken]
        if {$branch eq ""} {
            utl::error FLW 963 "the free clock tree has no net within 100 um of [$inst getName]/clk"
        }
        lappend taken [$branch getName]
        attach_branch $buffer $branch
    }
    estimate_parasitics -placement
    set next {}
    set worst 0.0
    foreach item $sram_buffers {
        lassign $item inst buffer x y wanted
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
        set error [expr {abs($arrival - $target)}]
        set worst [expr {max($worst, $error)}]
        set branch [[$buffer findITerm A] getNet]
        puts $report [format "round %d %-48s %7.1f ps on %s" $round [$inst getName] $arrival [$branch getName]]
        if {![dict exists $best_branch [$inst getName]] || $error < [lindex [dict get $best_branch [$inst getName]] 1]} {
            dict set best_branch [$inst getName] [list $branch $error]
        }
        lappend next [list $inst $buffer $x $y [expr {$wanted - ($arrival - $target)}]]
    }
    set sram_buffers $next
    if {$worst <= 15.0} {
        break
    }
}
foreach item $sram_buffers {
    lassign $item inst buffer
    attach_branch $buffer [lindex [dict get $best_branch [$inst getName]] 0]
}
estimate_parasitics -placement
foreach item $sram_buffers {
    lassign $item inst buffer
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
    set slow_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts $report [format "final   %-48s %7.1f ps at FF (lead %.1f), %7.1f ps at SS (lead %.1f) on %s" [$inst getName] \
        $arrival [expr {$::dbf_register_latency - $arrival}] $slow_arrival [expr {$slow_latency - $slow_arrival}] \
        [[[$buffer findITerm A] getNet] getName]]
}
close $report
puts [exec cat [file join $::env(REPORTS_DIR) sram_clock.rpt]]

# REPAIR
# The reordered chains leave some long scan branches on weak QN pins, so slew and capacitance are
# repaired before timing.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
