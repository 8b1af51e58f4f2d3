# DETAILED ROUTE
# One session from the global route to the routed block, in the steps of route_steps.tcl: the
# router's two opening sweeps of the whole die, then search and repair until no marker is left
# or DETAILED_ROUTE_END_ITERATION steps (counted from 0) have run.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_steps.tcl]
foreach name {OR_SEED DETAILED_ROUTE_END_ITERATION ROUTE_CLIP_SIZE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route: $name is not set"
    }
}
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PRE_DETAIL_ROUTE_TCL)
set_propagated_clock [all_clocks]

detailed_route -single_step_dr \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) \
    -verbose 1 -drc_report_iter_step 5

route_steps $::env(DETAILED_ROUTE_END_ITERATION) rip_all

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
