# DETAILED ROUTE, SECOND PASS
# The router's first pass (its iterations 0 and 1, from the global route) is kept as
# 5_2_route_first.odb. This pass reads that routed database and runs the router again on it,
# step by step.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_steps.tcl]
foreach name {OR_SEED DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route_continue: $name is not set"
    }
}
load_design 5_2_route_first.odb 5_1_grt.sdc

detailed_route -single_step_dr \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) \
    -verbose 1 -drc_report_iter_step 5

route_steps $::env(DETAILED_ROUTE_END_ITERATION)

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "route_continue: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
