# Every name must match, so a renamed port stops the flow instead of leaving a path unconstrained.
proc matching {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_$kind -quiet $pattern]
        if {[llength $matched] == 0} {
            error "shift.sdc: $pattern matches no $kind"
        }
        lappend found {*}$matched
    }
    return $found
}

# CLOCK
create_clock -name scan_clk -period 10000 [matching ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Every flop shifts, and the clock gates pass the clock through SE.
if {![info exists ::dbf_timing_view]} {
    set_case_analysis 1 [matching ports scan_en]
} else {
    # OpenSTA disables both CLK to GCLK arcs of a clock gate whose SE is held at 1, so every flop
    # behind a gate would lose its clock in the views. The views hold scan_en at the pins that it
    # selects past its buffers instead, and leave the port and the clock gates' SE pins free, so
    # that the gates pass the clock as they do in shift.
    set scan_enable_loads {}
    set nets [matching nets scan_en]
    while {[llength $nets] > 0} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer]} {
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {![get_property $cell is_clock_gate]} {
                lappend scan_enable_loads $pin
            }
        }
        set nets $next
    }
    set_case_analysis 1 $scan_enable_loads
}
# Reset stays released while the chains shift.
set_case_analysis 1 [matching ports rst_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take a 10% derate at every corner.
set sram_cells [matching lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# BOUNDARY
# The hand-off views are written without the driver, which would be counted into every arc.
if {![info exists ::dbf_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$outside -max 4000 [matching ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [matching ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [matching ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [matching ports {scan_out[*]}]

# STREAM PORTS
set stream_inputs [matching ports {in_data[*] in_type[*] in_line_end in_stripe_start in_stripe_end in_valid out_ready}]
set_input_delay {*}$outside -max 4000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [matching ports {in_ready out_data[*] out_type[*] out_line_end out_stripe_start out_stripe_end out_valid}]
set_output_delay {*}$outside -max 4000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
