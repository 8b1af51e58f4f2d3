# ROUTED-DATABASE ECO
# Timing is read from the block's own extraction at both corners. New and resized cells are the
# only ones that move, and only the nets on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(DBF_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) 5_4_eco_before.spef]
write_spef $spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SCAN OUTPUT GATING
# Each chain ends on a flop without reset, so scan_out would be unknown after reset and would
# toggle with the functional logic. An AND with scan_en between the chain's last flop and the
# port's buffer holds every scan_out low outside shift.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
set gated 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set buffer_input ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer_input [[$iterm getInst] findITerm A]
        }
    }
    if {$buffer_input eq ""} {
        utl::error FLW 982 "[$bterm getName] has no port buffer"
    }
    set chain_end [$buffer_input getNet]
    set driver ""
    foreach iterm [$chain_end getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match scan_out_gate_* [$driver getName]]} {
        continue
    }
    set index [regsub -all {[^0-9]} [$bterm getName] ""]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    $buffer_input disconnect
    $buffer_input connect $gated_net
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    lassign [[$buffer_input getInst] getLocation] x y
    $gate setLocation $x [expr {$y + [$block getDbUnitsPerMicron]}]
    $gate setPlacementStatus PLACED
    incr gated
}
utl::info FLW 980 "scan outputs gated with scan_en: $gated"

# REPAIRS
# scan_en is held at 0 by case analysis, which hides the slew of its buffer tree from repair.
# The tree is repaired with scan_en free, and the case analysis is set again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZATION
# Cells that kept their place and size are locked, so that legalization moves only new and
# resized cells and the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [dict get $before $name] location master
    if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        dict set changed [[$bterm getNet] getName] [$bterm getNet]
    }
}
set cleared 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 981 "[dict size $changed] nets changed, $cleared routed nets cleared"
global_route -end_incremental

# FILL AND ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
source [file join [file dirname [info script]] route_steps.tcl]
detailed_route -single_step_dr \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) \
    -verbose 1
route_steps $::env(DETAILED_ROUTE_END_ITERATION)
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
