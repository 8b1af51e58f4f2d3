# ECO UNBLOCK
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch. The wire of each such net is cleared, so that the next attempt
# routes it from its guides.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_record.tcl]
load_design 5_4_eco_edit.odb 5_route.sdc
set block [ord::get_db_block]

set log [open [file join $::env(LOG_DIR) 5_4_eco_route.log]]
set cleared 0
while {[gets $log line] >= 0} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_unblock: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 985 "eco unblock: [$net getName] cleared for $pin"
        incr cleared
    }
}
close $log
if {$cleared == 0} {
    error "eco_unblock: the router's log names no pin without an access point on a routed net"
}
eco_note "routing stopped on pins without an access point; nets not changed by the ECO and cleared $cleared"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
