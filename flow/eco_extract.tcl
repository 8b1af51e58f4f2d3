# ECO EXTRACTION
# Extracts the routed block, writes the SPEF and records the slack at both corners. The
# database is not written back, since extract_parasitics rewrites its routed wires.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_record.tcl]
load_design $::env(DBF_ECO_DB) 5_route.sdc
set ::clock_tree_built 1
source $::env(DBF_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set label $::env(DBF_ECO_LABEL)
set spef [file join $::env(OBJECTS_DIR) 5_4_eco_$label.spef]
write_spef $spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

if {$label eq "before"} {
    file delete $::dbf_eco_record
}
eco_slack $label
if {$label eq "after"} {
    puts [exec cat $::dbf_eco_record]
}
