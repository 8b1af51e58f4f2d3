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

# SRAM INPUT HOLD
# In R15 the SRAM clock lead of the north luma banks fell by about 30 ps from the placement
# estimate to the routed block, and their write-data pins missed hold at FF by 7 ps after
# being repaired to +10 ps here. The macro inputs are repaired once more with a 30 ps margin,
# with every other hold endpoint set aside for this step only.
set others [all_outputs]
foreach register [all_registers -edge_triggered] {
    if {![string match fakeram* [get_property $register ref_name]]} {
        lappend others {*}[get_pins -of_objects $register -filter "direction==input && is_clock==0"]
    }
}
foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    lappend others {*}[get_pins -of_objects $gate -filter "direction==input && is_clock==0"]
}
set_false_path -hold -to $others
global_route -start_incremental
repair_timing -hold -hold_margin 30 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_hold.rpt
unset_path_exceptions -hold -to $others
estimate_parasitics -global_routing

set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival]} {
        set register_sum [expr {$register_sum + $arrival}]
        incr register_count
    }
}
set register_mean [expr {$register_sum / $register_count}]
foreach macro [get_cells -hierarchical *u_macro] {
    set arrival [get_property [get_pins [get_full_name $macro]/clk] arrival_min_rise]
    set worst 1e30
    foreach pin [get_pins -of_objects $macro -filter "direction==input && is_clock==0"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    utl::info FLW 965 [format "%s: clock lead %.1f ps at FF, worst input hold slack %.1f ps" \
        [get_full_name $macro] [expr {$register_mean - $arrival}] $worst]
}

# CLOCK SCREEN
# The global route's parasitics are written out, so that the clock-pin slew can be read at the
# typical corner (scripts/clock_leaves.tcl) before detailed routing.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
