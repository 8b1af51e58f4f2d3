# PIN NEIGHBOURS
# For each pin on which the router stopped with DRT-1231 (a pin without an access point), lists
# the instance's preferred access points and every cell within 0.3 um of it (its own row and the
# rows above and below), in the database before the ECO (DIAG_BEFORE) and in the ECO's edit
# database (DIAG_AFTER), and marks each neighbour in the edit database as same, moved or new
# against the database before. DIAG_PINS holds instance and pin names separated by spaces, as the
# router prints them (with their backslashes, which the database's names keep). Run R27.
#   DIAG_BEFORE=... DIAG_AFTER=... DIAG_PINS="inst pin ..." openroad -exit -no_init pin_neighbours.tcl
foreach name {DIAG_BEFORE DIAG_AFTER DIAG_PINS} {
    if {![info exists ::env($name)]} {
        error "pin_neighbours: $name is not set"
    }
}

proc load_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc placement {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc report {block label pins reference} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set halo [expr {int(0.3 * $dbu)}]
    foreach {name pin} $pins {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pin_neighbours: no instance $name in $label"
        }
        set box [$inst getBBox]
        puts [format "%s: %s/%s %s at (%.3f, %.3f) %s, %d preferred access point(s)" $label $name $pin \
            [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [$inst getOrient] [llength [[$inst findITerm $pin] getPrefAccessPoints]]]
        foreach other [$block getInsts] {
            set b [$other getBBox]
            if {$other eq $inst || [$b xMax] < [$box xMin] - $halo || [$b xMin] > [$box xMax] + $halo
                || [$b yMax] < [$box yMin] - $halo || [$b yMin] > [$box yMax] + $halo} {
                continue
            }
            set state ""
            if {[dict size $reference] > 0} {
                set key [$other getName]
                set state [expr {![dict exists $reference $key] ? "new"
                    : [dict get $reference $key] eq [placement $other] ? "same" : "moved"}]
            }
            puts [format "    beside %s %s x %.3f to %.3f %s" [$other getName] [[$other getMaster] getName] \
                [expr {[$b xMin] / double($dbu)}] [expr {[$b xMax] / double($dbu)}] $state]
        }
    }
}

set before [load_block $::env(DIAG_BEFORE)]
set reference [dict create]
foreach inst [$before getInsts] {
    dict set reference [$inst getName] [placement $inst]
}
set pins [regexp -all -inline {\S+} $::env(DIAG_PINS)]
report $before before $pins {}
report [load_block $::env(DIAG_AFTER)] after $pins $reference
