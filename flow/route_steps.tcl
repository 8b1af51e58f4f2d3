# DETAILED ROUTE BY STEPS
# The router is driven step by step (detailed_route -single_step_dr, then drt::step_dr), with
# clips of ROUTE_CLIP_SIZE global-route cells. The router holds every clip of a batch, a quarter
# of the die, until the batch ends (run R17). With 14 cells it peaked at 33.8 GB on this block
# where the router's own 7 held 47.8 GB, and no sweep of the whole die took longer (run R28
# against R18), as it should if each clip's grid reaches beyond the clip by a fixed margin.
#
# The opening is either "rip_all", the router's own first two sweeps of the whole die from a
# global route (rip up everything, at offsets 0 and -2 at 7), or "missing", one sweep that adds
# what is missing on a routed block and finds every marker. Then come only the search-and-repair
# steps, which visit the places that hold markers. It stops after the last step, once no marker
# is left, or once the file named by ROUTE_STOP_FILE exists, which lets a long run be cut after a
# step with its work kept.
#
# Each step is: clip size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost,
# marker decay, rip-up mode (0 markers, 1 everything, 2 near markers, 3 missing wires only) and
# whether to keep to the guides. The costs follow the router's own schedule from its fourth step
# on, with its whole-die rip-ups left out. Offsets scale with the clip size.
proc route_step_list {opening} {
    set size $::env(ROUTE_CLIP_SIZE)
    set scale [expr {$size / 7.0}]
    set shape 8
    set marker 32
    switch -- $opening {
        rip_all {
            set steps [list [list $size 0 3 $shape 0 $shape 0.95 1 1] \
                [list $size [expr {-int(round(2 * $scale))}] 3 $shape $shape $shape 0.95 1 1]]
        }
        missing {
            set steps [list [list $size 0 3 $shape 0 $shape 0.95 3 1]]
        }
        default {
            error "route steps: unknown opening $opening"
        }
    }
    foreach {cost_scale marker_scale fixed_scale} {1 1 2  2 1 3  4 1 4  8 2 10  16 4 50} {
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            lappend steps [list $size [expr {-int(round(-$offset * $scale))}] 8 [expr {$cost_scale * $shape}] \
                [expr {$marker_scale * $marker}] [expr {$fixed_scale * $shape}] 0.95 0 0]
        }
        lappend steps [list $size [expr {-int(round(5 * $scale))}] 8 $shape $marker \
            [expr {$fixed_scale * $shape}] 0.95 2 0]
    }
    return $steps
}

proc route_steps {last_iteration opening} {
    foreach name {ROUTE_CLIP_SIZE} {
        if {![info exists ::env($name)] || ![string is integer -strict $::env($name)]} {
            error "route steps: $name is not set to a whole number"
        }
    }
    set steps [route_step_list $opening]
    set last [expr {min([llength $steps], $last_iteration + 1)}]
    for {set index 0} {$index < $last} {incr index} {
        set start [clock seconds]
        drt::step_dr {*}[lindex $steps $index]
        set markers [drt::detailed_route_num_drvs]
        utl::info FLW 974 [format "route steps: step %d {%s}, %d markers, %d s" $index [lindex $steps $index] \
            $markers [expr {[clock seconds] - $start}]]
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
