# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M9, block pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the via spacing rules, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO WALL
# Each macro's M4 power bars are joined by M5 straps over it, and M7 straps laid exactly above
# them take the supply up to M8. Over the wall M5 and M7 both run north-south, so they meet
# only where an M6 strap crosses them. Short M6 strap pairs over each macro, 10.8 um apart and
# no longer than the macro and its halo, give every M5 strap a joint to M7 at least every 11 um
# along the macro (eight on an 84 um luma bank). They lie on the tracks of the channel straps
# kept by POST_PDN_TCL (the core grid's M6 pairs at 10.8 um), so a signal crossing the wall
# westward on M6 meets one set of blocked tracks, not two: about 12 of the 169 M6 tracks in
# each 10.8 um. Each macro gets a grid of its own, since the pairs' offset counts from the
# macro's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set m6_pitch [expr {round(10.8 * $dbu)}]
set m6_offset [expr {round(0.513 * $dbu)}]
set wall_grids 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set grid "wall_$wall_grids"
    set offset [expr {(($core_bottom + $m6_offset - [[$inst getBBox] yMin]) % $m6_pitch + $m6_pitch) % $m6_pitch}]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list [$inst getName]] \
        -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.0
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [expr {double($offset) / $dbu}]
    add_pdn_stripe -grid $grid -layer M7 -width 0.288 -spacing 0.432 -pitch 5.4 -offset 0.916
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    incr wall_grids
}
