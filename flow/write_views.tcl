# HAND-OFF VIEWS
# One corner and one mode per session. With several corners loaded, the fast timing model would
# take the slow clock-to-output and hide hold misses at the chip level.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
# The timing model would count the port driver into every arc, so the views are written without it.
set ::dbf_timing_view 1
source $::env(DBF_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
set mode $::env(DBF_VIEW_MODE)
set views $::env(DBF_VIEWS_DIR)
write_sdc -no_timestamp [file join $views dbf_${mode}_${corner}.sdc]
# The model holds the tree's insertion delay, not the clock source's.
set_clock_latency -source 0 [all_clocks]
if {$mode eq "func"} {
    write_timing_model -scene $corner [file join $views dbf_${corner}.lib]
} else {
    # A library name of its own, so that a chip run can load the func and shift models side by side.
    write_timing_model -scene $corner -library_name dbf_${mode}_${corner} [file join $views dbf_${mode}_${corner}.lib]
}
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views dbf.lef]
}
