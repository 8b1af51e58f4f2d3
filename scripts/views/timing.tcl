# Usage: TIMING_SIDE=block|model TIMING_MODE=func|shift TIMING_CORNER=slow|fast TIMING_OUT=FILE.tsv
#        [VIEWS_DIR=build/views] [TIMING_MIN_LIBERTY=FILE.lib TIMING_MAX_LIBERTY=FILE.lib]
#        sta -no_splash -exit scripts/views/timing.tcl

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join [file dirname [file normalize [info script]]] ports.tcl]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root/build/views"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/asap7"}]
set side $::env(TIMING_SIDE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)

proc cannot_run {text} {
    puts "views_timing: FAIL, cannot run: $text"
    exit 1
}

if {$side ni {block model} || $mode ni {func shift} || $corner ni {slow fast}} {
    cannot_run "side $side, mode $mode, corner $corner"
}
set sdc_file [file join $views dbf_${mode}_${corner}.sdc]
set netlist [file join $views dbf.v]
set library [expr {$mode eq "func" ? "dbf_${corner}" : "dbf_${mode}_${corner}"}]
foreach bound {min max} {
    set variable TIMING_[string toupper $bound]_LIBERTY
    set models($bound) [expr {[info exists ::env($variable)] ? $::env($variable) : [file join $views ${library}_$bound.lib]}]
}
set needed [list $sdc_file $netlist]
if {$side eq "model"} {
    lappend needed $models(min) $models(max)
} else {
    lappend needed [file join $views dbf.spef]
}
foreach path $needed {
    if {![file readable $path]} {
        cannot_run "no file $path"
    }
}

# The written SDC, one command a line
set channel [open $sdc_file]
set commands [split [string map {"\\\n" " "} [read $channel]] "\n"]
close $channel
set setup_uncertainty 0
set hold_uncertainty 0
foreach command $commands {
    regexp {^set_clock_uncertainty\s+-setup\s+([0-9.]+)} $command -> setup_uncertainty
    regexp {^set_clock_uncertainty\s+-hold\s+([0-9.]+)} $command -> hold_uncertainty
}

# CELL LIBRARIES
# The block side reads the libraries that the flow gives the corner, from the platform's settings.
if {$side eq "block"} {
    set settings_file [file join $platform config.mk]
    if {![file readable $settings_file]} {
        cannot_run "no file $settings_file"
    }
    set channel [open $settings_file]
    set settings [string map {"\\\n" " "} [read $channel]]
    close $channel
    set prefix [dict get {slow WC fast BC} $corner]
    set libraries {}
    foreach variable [list ${prefix}_NLDM_LIB_FILES_T ${prefix}_NLDM_DFF_LIB_FILE_T] {
        if {![regexp -line "^export\\s+$variable\\s*\[:?\]?=\\s*(.*)\$" $settings -> files]} {
            cannot_run "no $variable in $settings_file"
        }
        foreach vt {R L} {
            foreach file $files {
                set library [string map [list {$(LIB_DIR)} [file join $platform lib NLDM] PLACEHOLDER $vt] $file]
                if {$library ni $libraries} {
                    lappend libraries $library
                }
            }
        }
    }
    lappend libraries [file join $platform lib NLDM fakeram_256x128.lib] [file join $platform lib NLDM fakeram_256x64.lib]
    foreach library $libraries {
        if {![file readable $library]} {
            cannot_run "no file $library"
        }
        read_liberty $library
    }
    read_verilog $netlist
    link_design dbf
    read_sdc $sdc_file
    read_spef [file join $views dbf.spef]
    set views_timed {signed nominal}
} else {
    # The model is timed in a wrapper with the block's ports, under the SDC's clock, mode and
    # loads. Its min and max libraries already hold the block's derated figures, so the SDC's
    # derates are left out.
    foreach bound {min max} {
        if {[catch {read_liberty -$bound $models($bound)} message]} {
            cannot_run "$models($bound) does not read ($message)"
        }
    }
    file mkdir [file dirname $out]
    set wrapper [file join [file dirname $out] dbf_top.v]
    set ports [netlist_ports $netlist]
    set channel [open $wrapper w]
    puts $channel "module dbf_top ([join [lmap port $ports {lindex $port 1}] {, }]);"
    foreach port $ports {
        lassign $port direction name msb lsb
        puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $channel "  dbf u_dbf ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design dbf_top
    # The shift SDC holds scan_en at pins inside the block, which the wrapper does not have, so
    # only the case analysis on ports is applied to the model.
    foreach command $commands {
        if {![regexp {^(\S+)} $command -> word]
            || $word ni {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load}} {
            continue
        }
        if {$word eq "set_case_analysis" && ![regexp {\[get_ports } $command]} {
            continue
        }
        eval $command
    }
    set views_timed {model}
}
if {[llength [all_clocks]] != 1} {
    cannot_run "$sdc_file defines [llength [all_clocks]] clocks, not one"
}
set clock [all_clocks]
set period [get_property $clock period]

# PORT FIGURES
# Every port is timed against the clock at the clk pin, with no outside delay, so that the block
# and its model give the same figures: setup and hold at an input, clock to output at an output.
# rst_n is left out, since func bounds it by a maximum delay and shift holds it high.
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk scan_en rst_n}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set budgeted {}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay\s.*\[get_ports \{([^\}]+)\}\]\s*$} $command -> kind port]} {
        dict set budgeted $port 1
    }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

proc on_macro {path_end} {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne ""
            && [string match fakeram* [get_property $cell ref_name]]} {
            return 1
        }
    }
    return 0
}

# INSERTION DELAY
# The block's earliest and latest rising clock at a register, against the min library's
# min_clock_tree_path and the max library's max_clock_tree_path on clk.
set latencies {}
if {$side eq "model"} {
    foreach {bound kind} {early min late max} {
        set channel [open $models($kind)]
        set model_text [read $channel]
        close $channel
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
        if {[regexp $pattern $model_text -> value]} {
            lappend latencies "latency_model_$bound [format %.1f $value]"
        }
    }
}

set rows {}
foreach view $views_timed {
    if {$view eq "nominal"} {
        unset_timing_derate
    }
    if {$side eq "block"} {
        sta::redirect_string_begin
        report_clock_latency -digits 3
        set latency_report [sta::redirect_string_end]
        if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $latency_report -> early late]} {
            lappend latencies "latency_${view}_early [format %.1f $early] latency_${view}_late [format %.1f $late]"
        }
    }
    foreach port [concat $inputs $outputs] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach delay {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $delay]
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay]
            }
            set budget [dict exists $budgeted $name]
            if {[llength $ends] == 0} {
                lappend rows [list $view $name $direction $delay none - 0 $budget]
                continue
            }
            set path_end [lindex $ends 0]
            set far [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            lappend rows [list $view $name $direction $delay [format %.3f [get_property $path_end slack]] \
                [get_full_name $far] [on_macro $path_end] $budget]
        }
    }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "# side $side mode $mode corner $corner"
puts $channel "# period $period setup_uncertainty $setup_uncertainty hold_uncertainty $hold_uncertainty"
foreach latency $latencies {
    puts $channel "# $latency"
}
foreach row $rows {
    puts $channel [join $row "\t"]
}
close $channel
puts "views_timing: $side $mode $corner, [llength $rows] rows in $out"
