# ECO ROUTE
# Routes the nets that the ECO cleared, in the steps of route_steps.tcl from a sweep that adds what
# is missing.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_steps.tcl]
source [file join [file dirname [info script]] eco_record.tcl]

load_design 5_4_eco_edit.odb 5_route.sdc

detailed_route -single_step_dr \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) \
    -verbose 1
route_steps $::env(DETAILED_ROUTE_END_ITERATION) missing
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
report_design_area
eco_note "routed again: [drt::detailed_route_num_drvs] router markers left"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
