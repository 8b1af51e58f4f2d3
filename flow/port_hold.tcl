# PORT HOLD
# The port budgets count from the register at the mean clock arrival (at_mean_arrival in the SDC),
# which the SDC chooses when it is sourced. Sign-off times each corner in a session of its own,
# with that corner's parasitics read before the SDC. The ECO (eco.tcl) loads both corners and
# sources the SDC before it reads its extraction, so it counts the port budgets from another
# register: on R39's block that register was 12.7 ps earlier at FF than sign-off's, the ECO read
# +9.8 ps of hold on in_data[7] into the unpacker's skid register and sign-off -2.9 ps.
#
# This stage loads the fast corner alone (CORNERS=fast), reads the ECO's extraction before the
# SDC, as sign-off does, and gives each register input reached from an input port with less than
# HOLD_SLACK_MARGIN of hold a BUFx2 beside it, in up to four rounds. The new nets have no
# parasitics until they are extracted, so each round reads their delay short, which only adds
# hold. Input paths had 196 ps of setup or more at SS in R39, against about 15 ps at SS for a
# buffer. New cells are the only ones that move; the nets on their pins are routed again in a
# session of its own (port_hold_route.tcl).
#
# DBF_PORT_HOLD_STEP is edit (the repair, on 5_4_eco.odb with the ECO's extraction) or check
# (after routing and extraction: the same report on 5_5_port_hold.odb, failing on any input-port
# hold miss at FF).
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(DBF_PORT_HOLD_STEP)
if {$::env(CORNERS) ne "fast"} {
    error "port_hold: run with CORNERS=fast, since the reference register depends on the corners loaded"
}
set ::dbf_port_hold_record [file join $::env(REPORTS_DIR) port_hold.rpt]
if {$step eq "edit"} {
    load_design 5_4_eco.odb 5_route.sdc
    set spef [file join $::env(OBJECTS_DIR) 5_4_eco_after.spef]
    file delete $::dbf_port_hold_record
} elseif {$step eq "check"} {
    load_design 5_5_port_hold.odb 5_route.sdc
    set spef [file join $::env(OBJECTS_DIR) 5_4_eco_port_hold.spef]
} else {
    error "port_hold: DBF_PORT_HOLD_STEP must be edit or check, not $step"
}
if {![file exists $spef]} {
    error "port_hold: no extraction at $spef"
}
read_spef -corner fast $spef
set ::clock_tree_built 1
source $::env(DBF_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)

proc port_hold_note {text} {
    set file [open $::dbf_port_hold_record a]
    puts $file $text
    close $file
    puts "port_hold: $text"
}

# {pin slack} for each register input that an input port reaches with less than limit of hold.
proc port_hold_short {limit} {
    set found {}
    foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
        lappend found [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $found
}

proc port_hold_list {label limit} {
    set short [port_hold_short $limit]
    port_hold_note "$label: [llength $short] register inputs reached from an input port with less than $limit ps of hold at FF"
    foreach item $short {
        lassign $item pin slack
        port_hold_note [format "  %8.2f ps  %s" $slack [get_full_name $pin]]
    }
    return $short
}

foreach item [array names ::clock_arrival::chosen] {
    port_hold_note "$step: port budgets count from [lindex [split $item ,] 1]"
}

if {$step eq "check"} {
    set short [port_hold_list "check after routing" $margin]
    report_checks -path_delay min -from [all_inputs] -digits 2
    foreach item $short {
        if {[lindex $item 1] < 0} {
            error "port_hold: [get_full_name [lindex $item 0]] misses hold at FF by [expr {-[lindex $item 1]}] ps"
        }
    }
    exit
}

set_dont_use $::env(DONT_USE_CELLS)
set buffer_cell BUFx2_ASAP7_75t_R
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set added 0
for {set round 1} {$round <= 4} {incr round} {
    set short [port_hold_list "round $round" $margin]
    if {![llength $short]} {
        break
    }
    foreach item $short {
        set pin [lindex $item 0]
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        incr added
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_hold_$added -net_name port_hold_net_$added
    }
}
if {[llength [port_hold_short $margin]]} {
    error "port_hold: register inputs with less than $margin ps of hold after four rounds"
}
port_hold_note "buffers added: $added ($buffer_cell)"

# LEGALIZATION AND CHANGED NETS
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        error "port_hold: $name moved or changed, though it was locked"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
set cleared 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
port_hold_note "nets changed [dict size $changed], of them routed before and cleared $cleared"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_5_port_hold_edit.odb
