# PORT HOLD ROUTE
# DBF_PORT_HOLD_STEP route: routes the nets that port_hold.tcl cleared, in the steps of
# route_steps.tcl from a sweep that adds what is missing, and writes 5_5_port_hold.odb.
# DBF_PORT_HOLD_STEP unblock: the router can stop with DRT-1231 (a pin without an access point)
# on a net that the edit did not touch; the wire of each net that the route's log names so is
# cleared in the edit database, so that the next attempt routes it from its guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_port_hold_edit.odb 5_route.sdc
set record [file join $::env(REPORTS_DIR) port_hold.rpt]
set step $::env(DBF_PORT_HOLD_STEP)

if {$step eq "route"} {
    source [file join [file dirname [info script]] route_steps.tcl]
    detailed_route -single_step_dr \
        -output_drc $::env(REPORTS_DIR)/5_5_port_hold_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log \
        -or_seed $::env(OR_SEED) \
        -verbose 1
    route_steps $::env(DETAILED_ROUTE_END_ITERATION) missing
    check_antennas -report_file $::env(REPORTS_DIR)/port_hold_antennas.log
    if {![design_is_routed]} {
        error "port_hold: the design has unrouted nets"
    }
    set text "routed again: [drt::detailed_route_num_drvs] router markers left"
    orfs_write_db $::env(RESULTS_DIR)/5_5_port_hold.odb
} elseif {$step eq "unblock"} {
    set block [ord::get_db_block]
    set log [open [file join $::env(LOG_DIR) 5_5_port_hold_route.log]]
    set cleared 0
    while {[gets $log line] >= 0} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "port_hold: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            utl::info FLW 986 "port hold unblock: [$net getName] cleared for $pin"
            incr cleared
        }
    }
    close $log
    if {$cleared == 0} {
        error "port_hold: the router's log names no pin without an access point on a routed net"
    }
    set text "routing stopped on pins without an access point; nets not changed by the edit and cleared $cleared"
    orfs_write_db $::env(RESULTS_DIR)/5_5_port_hold_edit.odb
} else {
    error "port_hold: DBF_PORT_HOLD_STEP must be route or unblock, not $step"
}
set file [open $record a]
puts $file $text
close $file
