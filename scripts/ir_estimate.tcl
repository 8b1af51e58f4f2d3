# Usage: IR_DB=build/flow/grt.odb [IR_ACTIVITY=0.2] [IR_OUT=build/ir_estimate] openroad -exit -no_init scripts/ir_estimate.tcl
# A static drop estimate for comparing floorplans ahead of sign-off: typical corner, one input
# activity for every input, placement parasitics, the block's M9 pins as the only sources. Each
# macro draws the specification's power (1.6 mW for a 256x128 and 0.9 mW for a 256x64 SRAM)
# in place of its Liberty's. The worst drop of each rail is printed in % of 0.7 V, over all
# instances and over the macros.

set database $::env(IR_DB)
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set libraries [glob build/platform/asap7/lib/NLDM/*_TT_*.lib* build/platform/asap7/lib/NLDM/fakeram_*.lib]
if {![file exists $database] || [llength $libraries] < 12} {
    puts "ir_estimate: FAIL, missing database or Liberty"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_db $database
set ::clock_tree_built 1
source constraints/func.sdc
source build/platform/asap7/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement
set_power_activity -input -activity $activity

# M8 and M9 carry no resistance in the platform's LEF; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# MACRO POWER
set macro_power {fakeram_256x128 1.6e-3 fakeram_256x64 0.9e-3}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        lappend macro_names [$inst getName]
    }
}
if {[llength $macro_names] != 8} {
    puts "ir_estimate: FAIL, [llength $macro_names] macros found, 8 expected"
    exit 1
}

report_power
set output [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir_estimate"}]
file mkdir $output
foreach {net volts} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -error_file /dev/null -voltage_file $output/$net.csv
}

# WORST DROP
# The voltage file has one row per instance: name, x, y, voltage.
foreach {net volts} {VDD 0.7 VSS 0.0} {
    set file [open $output/$net.csv]
    gets $file header
    set worst 0.0
    set worst_macro 0.0
    set worst_name ""
    set rows 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set name [string trim [lindex $fields 0]]
        set drop [expr {abs($volts - [lindex $fields end])}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set worst_name $name
        }
        if {[lsearch -exact $macro_names $name] >= 0} {
            set worst_macro [expr {max($worst_macro, $drop)}]
        }
    }
    close $file
    if {$rows == 0} {
        puts "ir_estimate: FAIL, $output/$net.csv has no rows"
        exit 1
    }
    puts [format "ir_estimate: %s worst %.2f%% (%.1f mV at %s), worst at a macro %.2f%%, %d instances" \
        $net [expr {100.0 * $worst / 0.7}] [expr {1000.0 * $worst}] $worst_name [expr {100.0 * $worst_macro / 0.7}] $rows]
}
