# DETAILED ROUTE BY STEPS
# The router's own schedule opens with three sweeps of the whole die (37 minutes and 47 GB each
# here). After detailed_route -single_step_dr, this runs one sweep that adds what is missing and
# finds every marker, then only the search-and-repair steps, which visit the places that hold
# markers. It stops after the last step, once no marker is left, or once the file named by
# ROUTE_STOP_FILE exists, which lets a long run be cut after a step with its work kept.
#
# Each step is: clip size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost,
# marker decay, rip-up mode (0 markers, 2 near markers, 3 missing wires only) and whether to
# keep to the guides. The costs follow the router's own schedule from its fourth step on, with
# its whole-die rip-ups left out.
proc route_steps {last_iteration} {
    set shape 8
    set marker 32
    set steps [list [list 7 0 3 $shape 0 $shape 0.95 3 1]]
    foreach {scale marker_scale fixed_scale} {1 1 2  2 1 3  4 1 4  8 2 10  16 4 50} {
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            lappend steps [list 7 $offset 8 [expr {$scale * $shape}] [expr {$marker_scale * $marker}] \
                [expr {$fixed_scale * $shape}] 0.95 0 0]
        }
        lappend steps [list 7 -5 8 $shape $marker [expr {$fixed_scale * $shape}] 0.95 2 0]
    }

    set last [expr {min([llength $steps], $last_iteration + 1)}]
    for {set index 0} {$index < $last} {incr index} {
        drt::step_dr {*}[lindex $steps $index]
        set markers [drt::detailed_route_num_drvs]
        utl::info FLW 974 "route steps: step $index, $markers markers"
        if {$markers == 0} {
            break
        }
        if {[info exists ::env(ROUTE_STOP_FILE)] && [file exists $::env(ROUTE_STOP_FILE)]} {
            utl::warn FLW 975 "route steps: stopped after step $index by $::env(ROUTE_STOP_FILE), $markers markers left"
            break
        }
    }
    drt::step_end
}
