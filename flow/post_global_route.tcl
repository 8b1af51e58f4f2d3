# SLEW IN BOTH MODES
# The flow's repairs run in the functional mode, where scan_en is held at 0 by case analysis, so
# the scan-in nets are not timed and their slew went unrepaired to sign-off. With the global
# route's parasitics, slew and capacitance are repaired once more with scan_en free, which times
# the functional and the shift paths together, and the nets that changed are routed again.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_repair.rpt
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK SCREEN
# The global route's parasitics are written out, so that the clock-pin slew can be read at the
# typical corner (scripts/clock_leaves.tcl) before detailed routing.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
