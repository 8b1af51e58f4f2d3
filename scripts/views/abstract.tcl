# Usage: VIEWS_DIR=build/views [VIEWS_CHECK_WORK=build/views_check] openroad -exit -no_init scripts/views/abstract.tcl

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root/build/views"}]
set work [expr {[info exists ::env(VIEWS_CHECK_WORK)] ? $::env(VIEWS_CHECK_WORK) : "$root/build/views_check"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/asap7"}]
set faults {}
set notes {}

proc fault {text} {
    global faults
    lappend faults $text
}

proc finish {} {
    global faults notes views
    puts "views_abstract: $views"
    foreach note $notes {
        puts "views_abstract: note, $note"
    }
    foreach text $faults {
        puts "views_abstract: FAIL, $text"
    }
    if {[llength $faults] > 0} {
        exit 1
    }
    puts "views_abstract: PASS"
    exit 0
}

source [file join [file dirname [file normalize [info script]]] ports.tcl]

# PIN PLAN
set input_group [concat [bus in_data 40] [bus in_type 2] in_line_end in_stripe_start in_stripe_end in_valid in_ready]
set output_group [concat [bus out_data 40] [bus out_type 2] out_line_end out_stripe_start out_stripe_end out_valid out_ready]
set south_group [concat clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]]
set outputs [concat in_ready [bus out_data 40] [bus out_type 2] out_line_end out_stripe_start out_stripe_end out_valid \
    [bus scan_out 8]]
set planned [concat $input_group $output_group $south_group]

# INPUTS
set floorplan [file join $root flow floorplan.mk]
set cell_lefs [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    fakeram_256x128.lef fakeram_256x64.lef]
set needed [list $floorplan [file join $views dbf.lef] [file join $views dbf.v] [file join $views dbf_func_slow.sdc]]
foreach corner {slow fast} {
    foreach bound {min max} {
        lappend needed [file join $views dbf_${corner}_$bound.lib]
    }
}
foreach lef $cell_lefs {
    lappend needed [file join $platform lef $lef]
}
foreach path $needed {
    if {![file readable $path]} {
        fault "cannot run: no file $path"
    }
}
if {[llength $faults] > 0} {
    finish
}

set channel [open $floorplan]
set settings [read $channel]
close $channel
if {![regexp -line {^\s*export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $settings -> die_x0 die_y0 die_x1 die_y1]
    || ![regexp -line {^\s*export\s+CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $settings -> core_x0 core_y0 core_x1 core_y1]} {
    fault "cannot run: no DIE_AREA or CORE_AREA in $floorplan"
    finish
}

set netlist_ports [port_bits [netlist_ports [file join $views dbf.v]]]
if {[llength $netlist_ports] == 0} {
    fault "cannot run: no port declarations at the head of [file join $views dbf.v]"
    finish
}

# LEF
foreach lef $cell_lefs {
    read_lef [file join $platform lef $lef]
}
if {[catch {read_lef [file join $views dbf.lef]} message]} {
    fault "cannot run: dbf.lef does not read ($message)"
    finish
}
set master [[ord::get_db] findMaster dbf]
if {$master eq "NULL"} {
    fault "cannot run: dbf.lef holds no macro dbf"
    finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc dbu_of {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# OUTLINE
set width [dbu_of [expr {$die_x1 - $die_x0}]]
set height [dbu_of [expr {$die_y1 - $die_y0}]]
if {[$master getType] ne "BLOCK"} {
    fault "dbf is CLASS [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fault [format "outline is %.3f x %.3f um, not %.3f x %.3f um" [um [$master getWidth]] [um [$master getHeight]] \
        [um $width] [um $height]]
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
    fault "origin is ($origin_x, $origin_y), not (0, 0)"
}

# SIGNAL PINS
set pins {}
set power_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set power_pins $name $mterm
        continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict set pins $name [list [$mterm getIoType] $boxes]
}
foreach name $planned {
    if {![dict exists $pins $name]} {
        fault "$name is in the pin plan but not in the LEF"
    }
}
foreach name [dict keys $pins] {
    if {$name ni $planned} {
        fault "LEF pin $name is not in the pin plan"
    }
}
foreach name $netlist_ports {
    if {![dict exists $pins $name]} {
        fault "netlist port $name has no LEF pin"
    }
}
foreach name [dict keys $pins] {
    if {$name ni $netlist_ports} {
        fault "LEF pin $name is not a port of the netlist"
    }
}
foreach name $planned {
    if {![dict exists $pins $name]} {
        continue
    }
    lassign [dict get $pins $name] direction boxes
    set wanted [expr {$name in $outputs ? "OUTPUT" : "INPUT"}]
    if {$direction ne $wanted} {
        fault "$name is $direction, not $wanted"
    }
    if {[llength $boxes] != 1} {
        fault "$name has [llength $boxes] shapes, not one"
    }
}

proc edge_walk {group layer edge} {
    global pins width height
    set last -1
    foreach name $group {
        if {![dict exists $pins $name]} {
            continue
        }
        lassign [lindex [dict get $pins $name] 1 0] shape_layer x0 y0 x1 y1
        if {$shape_layer ne $layer} {
            fault "$name is on $shape_layer, not $layer"
        }
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            fault "$name lies outside the outline"
        }
        set at_edge [expr {$edge eq "west" ? $x0 == 0 : $y0 == 0}]
        if {!$at_edge} {
            fault "$name is not on the $edge edge"
        }
        set position [expr {$edge eq "west" ? $y0 : $x0}]
        if {$position <= $last} {
            fault "$name is out of order on the $edge edge"
        }
        set last $position
    }
}
edge_walk [concat $input_group $output_group] M4 west
edge_walk $south_group M5 south
foreach name [concat $input_group $output_group] {
    if {![dict exists $pins $name]} {
        continue
    }
    lassign [lindex [dict get $pins $name] 1 0] layer x0 y0 x1 y1
    if {($name in $input_group) != (2 * $y1 <= $height)} {
        fault "$name is in the wrong half of the west edge"
    }
}

# POWER PINS
foreach {name kind} {VDD POWER VSS GROUND} {
    if {![dict exists $power_pins $name]} {
        fault "no $name pin"
        continue
    }
    set mterm [dict get $power_pins $name]
    if {[$mterm getSigType] ne $kind} {
        fault "$name is USE [$mterm getSigType], not $kind"
    }
    set count 0
    set on_top 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr count
            set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
            if {$layer eq "M9"} {
                incr on_top
            } else {
                fault [format "$name has a shape on $layer at (%.3f, %.3f), not on M9" [um [$box xMin]] [um [$box yMin]]]
            }
        }
    }
    if {$count == 0} {
        fault "$name has no shape"
    }
    lappend notes "$name has $on_top shapes on M9"
}
foreach name [dict keys $power_pins] {
    if {$name ni {VDD VSS}} {
        fault "unexpected supply pin $name"
    }
}

# OBSTRUCTIONS
# Each of M1 to M7 must be blocked over the whole core, where the block routes.
set core [list [dbu_of $core_x0] [dbu_of $core_y0] [dbu_of $core_x1] [dbu_of $core_y1]]
set blocked {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} {
        continue
    }
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} {
        fault "no obstruction on $layer"
        continue
    }
    set covered 0
    foreach rect [dict get $blocked $layer] {
        lassign $rect x0 y0 x1 y1
        lassign $core cx0 cy0 cx1 cy1
        if {$x0 <= $cx0 && $y0 <= $cy0 && $x1 >= $cx1 && $y1 >= $cy1} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "the $layer obstruction does not cover the core"
    }
}
foreach layer [lsort [dict keys $blocked]] {
    set spans {}
    foreach rect [dict get $blocked $layer] {
        lassign $rect x0 y0 x1 y1
        lappend spans [format "(%.3f, %.3f) to (%.3f, %.3f)" [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    lappend obstruction_lines "$layer [join $spans {, }]"
}
set uniform [lsort -unique [lmap line $obstruction_lines {lrange $line 1 end}]]
if {[llength $uniform] == 1} {
    lappend notes "obstructions on [join [lsort [dict keys $blocked]] { }], each [lindex $uniform 0]"
} else {
    foreach line $obstruction_lines {
        lappend notes "obstruction $line"
    }
}

# LIBERTY
# Both func models are read as corners of one run, each as a min and a max library, and the block
# is placed twice, as on the chip.
define_corners slow fast
set library_names {}
foreach corner {slow fast} {
    foreach bound {min max} {
        set library_file [file join $views dbf_${corner}_$bound.lib]
        if {[catch {read_liberty -corner $corner -$bound $library_file} message]} {
            fault "cannot run: [file tail $library_file] does not read ($message)"
            finish
        }
        set name ?
        set channel [open $library_file]
        regexp {library\s*\(\s*"?([^")\s]+)} [read $channel 200] -> name
        close $channel
        lappend library_names $name
    }
}
if {[llength [lsort -unique $library_names]] < [llength $library_names]} {
    lappend notes "the func models share library names ([join $library_names {, }]), and OpenSTA warns (STA-1140) when one run reads them"
} else {
    lappend notes "func libraries [join $library_names {, }]"
}
set lib_ports {}
foreach lib_pin [get_lib_pins -quiet */dbf/*] {
    dict set lib_ports [get_name $lib_pin] [get_property $lib_pin direction]
}
if {[dict size $lib_ports] == 0} {
    fault "cannot run: the Liberty models hold no cell dbf"
    finish
}
foreach name $planned {
    if {![dict exists $lib_ports $name]} {
        fault "$name has no Liberty pin"
        continue
    }
    set wanted [expr {$name in $outputs ? "output" : "input"}]
    if {[dict get $lib_ports $name] ne $wanted} {
        fault "Liberty pin $name is [dict get $lib_ports $name], not $wanted"
    }
}
foreach name [dict keys $lib_ports] {
    if {[lsearch -glob $planned "$name\\\[*"] >= 0} {
        continue
    }
    if {$name ni $planned && $name ni {VDD VSS}} {
        fault "Liberty pin $name is not in the pin plan"
    }
}
if {[dict exists $lib_ports VDD] || [dict exists $lib_ports VSS]} {
    lappend notes "the Liberty models list VDD and VSS as [dict get $lib_ports VDD] pins, not as supply pins"
}

# WRAPPER
# Clock, reset and scan enable are shared, and every other port of each copy is a port of the wrapper.
set shared {clk rst_n scan_en}
set widths {in_data 40 in_type 2 out_data 40 out_type 2 scan_in 8 scan_out 8}
set declarations {}
set port_names {}
foreach name $shared {
    lappend port_names $name
    lappend declarations "  input $name;"
}
set copies {u_main main u_pip pip}
set connections [dict create]
foreach {instance prefix} $copies {
    set links {}
    foreach name $shared {
        lappend links ".$name\($name\)"
    }
    foreach name [concat $input_group $output_group $south_group] {
        if {$name in $shared} {
            continue
        }
        regexp {^([a-z_]+)(\[\d+\])?$} $name -> base bit
        if {$bit ne "" && [lsearch -exact $port_names ${prefix}_$base] >= 0} {
            continue
        }
        lappend port_names ${prefix}_$base
        set direction [expr {$name in $outputs ? "output" : "input"}]
        if {$bit eq ""} {
            lappend declarations "  $direction ${prefix}_$base;"
        } else {
            lappend declarations "  $direction \[[expr {[dict get $widths $base] - 1}]:0\] ${prefix}_$base;"
        }
        lappend links ".$base\(${prefix}_$base\)"
    }
    dict set connections $instance $links
}
file mkdir $work
set wrapper [file join $work dbf_pair.v]
set channel [open $wrapper w]
puts $channel "module dbf_pair ([join $port_names {, }]);"
puts $channel [join $declarations "\n"]
foreach {instance prefix} $copies {
    puts $channel "  dbf $instance ([join [dict get $connections $instance] {, }]);"
}
puts $channel "endmodule"
close $channel
read_verilog $wrapper
if {[catch {link_design dbf_pair} message]} {
    fault "cannot run: the wrapper does not link ($message)"
    finish
}
set copies_linked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dbf"} {
        incr copies_linked
    }
}
if {$copies_linked != 2} {
    fault "the wrapper holds $copies_linked copies of dbf, not 2"
}

# PIN ACCESS
# The copies sit 21.6 um apart, one M9 pitch, on origins that are whole multiples of the M4 and M5
# track pitch, and the detailed router must find an access point on every pin between M2 and M7.
set gap 21.6
set pair_width [expr {3 * $gap + 2 * ($die_x1 - $die_x0)}]
set pair_height [expr {2 * $gap + ($die_y1 - $die_y0)}]
initialize_floorplan -die_area [list 0 0 $pair_width $pair_height] \
    -core_area [list $gap $gap [expr {$pair_width - $gap}] [expr {$pair_height - $gap}]] -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
place_inst -name u_main -origin [list $gap $gap] -orientation R0 -status FIRM
place_inst -name u_pip -origin [list [expr {2 * $gap + $die_x1 - $die_x0}] $gap] -orientation R0 -status FIRM
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.2
set_routing_layers -signal M2-M7
utl::redirectStringBegin
set access_failed [catch {pin_access} access_error]
set access_log [utl::redirectStringEnd]
if {$access_failed} {
    set reasons [lsort -unique [regexp -all -inline {No access point for [^\n.]+} $access_log]]
    fault "the detailed router's pin access stops ($access_error): [join [lrange $reasons 0 4] {, }]"
} elseif {![regexp {#macroNoAp\s*=\s*(\d+)} $access_log -> no_access]
    || ![regexp {#macroValidPlanarAp\s*=\s*(\d+)} $access_log -> planar]
    || ![regexp {#macroValidViaAp\s*=\s*(\d+)} $access_log -> via]} {
    fault "cannot run: no pin access summary from the detailed router"
} elseif {$no_access > 0} {
    fault "$no_access pins of dbf have no access point between M2 and M7"
} else {
    lappend notes "pin access: $planar planar and $via via access points on the pins of dbf, no pin without"
}

# PORT ARCS
# Every stream and scan port must carry an arc from clk at both corners in both copies. rst_n has
# setup only, since its hold is a false path in func, and out_type[0] none, since the block ties
# it low (the types in use are 0 and 2). Each scan_out is gated by scan_en, which func holds at
# 0, so it has none either.
set channel [open [file join $views dbf_func_slow.sdc]]
set written_sdc [read $channel]
close $channel
if {![regexp {create_clock\s+-name\s+\S+\s+-period\s+([0-9.]+)} $written_sdc -> clock_period]} {
    fault "cannot run: no clock period in dbf_func_slow.sdc"
    finish
}
create_clock -name core_clk -period $clock_period [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports -quiet {main_* pip_*} -filter "direction == input"]
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_output_delay 0 -clock core_clk [get_ports -quiet {main_* pip_*} -filter "direction == output"]
set_load 10 [all_outputs]
set timed 0
foreach corner {slow fast} {
    foreach {instance prefix} $copies {
        foreach name [concat $input_group $output_group $south_group] {
            if {$name in {clk scan_en out_type[0]} || [string match scan_out* $name]} {
                continue
            }
            set top [expr {$name eq "rst_n" ? "rst_n" : "${prefix}_$name"}]
            foreach delay {max min} {
                if {$name eq "rst_n" && $delay eq "min"} {
                    continue
                }
                if {$name in $outputs} {
                    set ends [find_timing_paths -to [get_ports $top] -path_delay $delay -corner $corner]
                } else {
                    set ends [find_timing_paths -from [get_ports $top] -path_delay $delay -corner $corner]
                }
                if {[llength $ends] == 0} {
                    fault "$instance/$name has no $delay arc at the $corner corner"
                } else {
                    incr timed
                }
            }
        }
    }
}
lappend notes "$timed port arcs timed in two copies at two corners"
set out_valid [find_timing_paths -to [get_ports main_out_valid] -path_delay max -corner slow]
if {[llength $out_valid] == 1} {
    lappend notes [format "slow max library: clk to out_valid %.1f ps with 10 fF on the port" \
        [expr {$clock_period - [get_property $out_valid slack]}]]
}

finish
