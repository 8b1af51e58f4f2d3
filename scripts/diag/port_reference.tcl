# PORT REFERENCE PROBE
# Reports the register from which the port budgets count (at_mean_arrival in the SDC) and the
# hold path through in_data[7] at FF, on a final database with given parasitics, so that the
# order of parasitics and SDC and the corners loaded can be compared with the sign-off's (run
# R41). Run through the flow's 'run' target with a scratch WORK_HOME whose results folder links
# the database and 5_route.sdc:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=SCRATCH CORNERS="slow fast" \
#     PROBE_DB=6_final.odb PROBE_SPEF_FIRST=0 PROBE_SPEF_SLOW=SS.spef PROBE_SPEF_FAST=FF.spef \
#     DBF_FUNC_SDC=constraints/func.sdc RUN_SCRIPT=scripts/diag/port_reference.tcl run
# CORNERS may be "fast" alone; PROBE_SPEF_FIRST 1 reads the parasitics before the SDC.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) 5_route.sdc
set ::clock_tree_built 1
if {$::env(PROBE_SPEF_FIRST)} {
    foreach scene $::env(CORNERS) { read_spef -corner $scene $::env(PROBE_SPEF_[string toupper $scene]) }
}
source $::env(DBF_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {!$::env(PROBE_SPEF_FIRST)} {
    foreach scene $::env(CORNERS) { read_spef -corner $scene $::env(PROBE_SPEF_[string toupper $scene]) }
}
puts "chosen: [array names ::clock_arrival::chosen]"
report_checks -path_delay min -scenes fast -through [get_ports {in_data[7]}] -digits 4
report_checks -path_delay min -scenes fast -from [all_inputs] -group_path_count 12 -endpoint_path_count 1 -format end -digits 4
