# Usage: LEAD_DB=db.odb LEAD_SPEF=file.spef LEAD_CORNER=SS|FF [LEAD_REPORT=file]
#        openroad -exit -no_init scripts/sram_clock_lead.tcl
# The SRAM clock lead at one corner: for each macro, its clock pin's arrival against the mean
# arrival at the register clock pins, and the worst hold path into its inputs, read with the
# block's extracted parasitics and the functional constraints.
set corner $::env(LEAD_CORNER)
set libraries [glob -nocomplain build/platform/asap7/lib/NLDM/*_${corner}_*.lib* build/platform/asap7/lib/NLDM/fakeram_*.lib]
if {![file exists $::env(LEAD_DB)] || ![file exists $::env(LEAD_SPEF)] || [llength $libraries] < 12} {
    puts "sram_clock_lead: FAIL, missing database, SPEF or Liberty"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(LEAD_DB)
set ::clock_tree_built 1
source constraints/func.sdc
read_spef $::env(LEAD_SPEF)
set report [open [expr {[info exists ::env(LEAD_REPORT)] ? $::env(LEAD_REPORT) : "/dev/stdout"}] w]

set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
set mean [expr {$sum / $count}]
puts $report [format "corner %s: mean register clock arrival %.1f ps over %d pins" $corner $mean $count]
foreach inst [get_cells -hierarchical *u_macro] {
    set name [get_full_name $inst]
    set arrival [get_property [get_pins $name/clk] arrival_min_rise]
    set worst ""
    foreach pin [get_pins $name/* -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 1])} {
            set worst [list [get_full_name $pin] $slack]
        }
    }
    puts $report [format "%-50s clk %.1f ps, lead %.1f ps, worst input hold slack %.1f ps at %s" \
        $name $arrival [expr {$mean - $arrival}] [lindex $worst 1] [lindex $worst 0]]
}
close $report
foreach bank {luma_bank0 luma_bank1} {
    report_checks -path_delay min -through [get_pins -hierarchical *$bank*/u_macro/wd_in*] -format full_clock_expanded -digits 1
}
