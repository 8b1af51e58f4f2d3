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
set sdc_file [file join $views dbf_${mode}_${corner}.sdc]
write_sdc -no_timestamp $sdc_file
# The model holds the tree's insertion delay, not the clock source's.
set_clock_latency -source 0 [all_clocks]

# NOMINAL MODEL
# write_timing_model sets the SDC's derates aside while it builds the model, and gives each
# clocked output one arc from the late arrival. This model stays in the flow's objects and only
# gives the arcs and tables of the min and max libraries.
set library [expr {$mode eq "func" ? "dbf_${corner}" : "dbf_${mode}_${corner}"}]
set scratch [file join $::env(OBJECTS_DIR) views]
file mkdir $scratch
set nominal [file join $scratch ${library}_nominal.lib]
write_timing_model -scene $corner -library_name ${library}_nominal $nominal

# DERATED FIGURES
# write_timing_model leaves the output port nets without their parasitics (clock to output comes
# out 30 to 43 ps short at SS), so the SPEF is read again before the block is timed.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Every port is timed as signed off, with the SDC's derates, against the clock at its port with
# no outside delay and with the SDC's loads. rst_n is bounded from the pin in func, which is no
# register check, so that bound and its hold exception are dropped to time it to its flop.
if {[llength [all_clocks]] != 1} {
    error "write_views: [llength [all_clocks]] clocks, not one"
}
set clock [all_clocks]
unset_path_exceptions -from [get_ports rst_n]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

proc ps {time} {
    return [format %.3f [sta::time_sta_ui $time]]
}

# Setup and hold margins as the model counts them, worst over the registers behind each input
set rows {}
foreach port $inputs {
    set name [get_full_name $port]
    foreach {delay check} {max setup min hold} {
        foreach transition {rise fall} {
            set worst ""
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay] {
                set arrival [$path_end data_arrival_time]
                set clock_delay [$path_end target_clk_delay]
                set margin [expr {$check eq "setup" ? $arrival - $clock_delay : $clock_delay - $arrival}]
                set margin [expr {$margin + [$path_end margin]}]
                if {$worst eq "" || $margin > $worst} {
                    set worst $margin
                }
            }
            if {$worst ne ""} {
                lappend rows [list $name $transition $check [ps $worst]]
            }
        }
    }
}
# Clock to output, latest and earliest, and the load outside the pin
foreach port $outputs {
    set name [get_full_name $port]
    foreach {delay bound} {max late min early} {
        foreach transition {rise fall} {
            set path_end [lindex [find_timing_paths -${transition}_to $port -path_delay $delay -sort_by_slack] 0]
            if {$path_end ne ""} {
                lappend rows [list $name $transition $bound [ps [$path_end data_arrival_time]]]
            }
        }
    }
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    lappend rows [list $name - load [format %.4f [sta::capacitance_sta_ui $load]]]
}

# Insertion delay at the registers, earliest and latest, for each edge
set clock_port [get_full_name [get_property $clock sources]]
sta::redirect_string_begin
report_clock_latency -digits 3
set latency_report [sta::redirect_string_end]
foreach transition {rise fall} {
    if {![regexp "$transition -> $transition.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+)\\s+latency\\n" $latency_report -> early late]} {
        error "write_views: no $transition latency in report_clock_latency"
    }
    lappend rows [list $clock_port $transition clock_early $early]
    lappend rows [list $clock_port $transition clock_late $late]
}

# The slopes of the output tables take the SDC's cell derates, which the tool reports only
# through the written SDC.
set channel [open $sdc_file]
set written [read $channel]
close $channel
foreach bound {early late} {
    if {![regexp -line "^set_timing_derate\\s+(?:-cell_delay\\s+)?-$bound\\s+(\[0-9.\]+)\\s*\$" $written -> derate_$bound]} {
        error "write_views: no $bound cell derate in $sdc_file"
    }
}

set table [file join $scratch ${library}_figures.tsv]
set channel [open $table w]
puts $channel "# mode $mode corner $corner"
puts $channel "# derate_early $derate_early derate_late $derate_late"
puts $channel "port\ttransition\tfigure\tvalue"
foreach row $rows {
    puts $channel [join $row "\t"]
}
close $channel

# MIN AND MAX LIBRARIES
set generator [file join [file dirname [file normalize [info script]]] model_bounds.py]
puts [exec python3 $generator $nominal $table [file join $views ${library}_min.lib] [file join $views ${library}_max.lib]]

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views dbf.lef]
}
