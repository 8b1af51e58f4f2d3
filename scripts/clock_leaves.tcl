# Usage: CLOCK_DB=build/flow/grt.odb [CLOCK_SPEF=file.spef] [CLOCK_LIMIT_PS=60] [CLOCK_CORNER=TT]
#        [CLOCK_REPORT=file] openroad -exit -no_init scripts/clock_leaves.tcl
# Clock-pin slew at the typical corner (or CLOCK_CORNER), with the block's extracted parasitics where a SPEF is
# given and the global route's (or placement's) estimate otherwise. Every register and macro
# clock pin over the limit is counted, and each leaf net that drives one is listed with its
# driver, sinks, the sinks' bounding box, its wire capacitance and the slew at its driver's
# input. Exits 1 when any pin is over the limit or when an input is missing.
set database $::env(CLOCK_DB)
set limit [expr {([info exists ::env(CLOCK_LIMIT_PS)] ? $::env(CLOCK_LIMIT_PS) : 60.0)}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "TT"}]
set libraries [glob -nocomplain build/platform/asap7/lib/NLDM/*_${corner}_*.lib* build/platform/asap7/lib/NLDM/fakeram_*.lib]
if {![file exists $database] || [llength $libraries] < 12} {
    puts "clock_leaves: FAIL, missing database or Liberty"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source constraints/func.sdc
source build/platform/asap7/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        puts "clock_leaves: FAIL, missing $::env(CLOCK_SPEF)"
        exit 1
    }
    read_spef $::env(CLOCK_SPEF)
    set source "[file tail $::env(CLOCK_SPEF)]"
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set source "placement"
} else {
    set source "global route"
}

# The wire's capacitance, from the parasitics in use, and the slew at the leaf driver's input.
proc wire_cap {net} {
    foreach attempt {
        {$net wire_capacitance [sta::cmd_scene] max}
        {$net wire_capacitance [sta::cmd_corner] max}
        {$net wire_capacitance max}
    } {
        if {![catch {set cap [eval $attempt]}]} {
            return [format %.2f [sta::capacitance_sta_ui $cap]]
        }
    }
    return "?"
}

set pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
set counted 0
set over {}
set sta_names {}
set input_slews {}
set worst 0.0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        continue
    }
    incr counted
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
        set sta_net [get_nets -of_objects $pin]
        set net [sta::sta_to_db_net $sta_net]
        dict lappend over [$net getName] [list [get_full_name $pin] $slew]
        dict set sta_names [$net getName] $sta_net
        foreach driver_pin [get_pins -of_objects $sta_net -filter "direction==output"] {
            set input_pin [lindex [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction==input"] 0]
            dict set input_slews [$net getName] [get_property $input_pin slew_max]
        }
    }
}
if {$counted == 0} {
    puts "clock_leaves: FAIL, no register clock pin has a slew"
    exit 1
}
set report stdout
if {[info exists ::env(CLOCK_REPORT)]} {
    set report [open $::env(CLOCK_REPORT) w]
}
puts $report [format "clock_leaves: %s, %s parasitics at %s, %d clock pins, worst %.1f ps, %d over %.0f ps on %d leaf nets" \
    $database $source $corner $counted $worst [tcl::mathop::+ 0 {*}[lmap {k v} $over {llength $v}]] $limit [dict size $over]]
puts $report "leaf net | driver | sinks | over | worst ps | sink box um | wire"
dict for {name items} $over {
    set net [$block findNet $name]
    set driver "port"
    set xs {}
    set ys {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        } else {
            incr sinks
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set box [format "%.1f x %.1f" [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
    set length [format "%s fF" [wire_cap [dict get $sta_names $name]]]
    if {[dict exists $input_slews $name]} {
        set length [format "%s, input slew %.1f ps" $length [dict get $input_slews $name]]
    }
    set leaf_worst [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    puts $report [format "%s | %s | %d | %d | %.1f | %s | %s" $name $driver $sinks [llength $items] $leaf_worst $box $length]
}
if {$report ne "stdout"} {
    close $report
    puts [exec cat $::env(CLOCK_REPORT)]
}
if {[dict size $over] > 0} {
    exit 1
}
puts "clock_leaves: PASS"
