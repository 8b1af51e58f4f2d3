# Luma bank 0 moves 5 um west, a VDD strap on M6 is laid across luma bank 2 and 20 um into the
# channel west of it, the VSS straps on M6 over luma bank 3 are taken away, and scan_out[0]
# loses its scan_en gate. The floorplan check must refuse all four.
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *luma_bank0* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 5 * $dbu}] $y
        $inst setPlacementStatus FIRM
    }
    if {[[$inst getMaster] isBlock] && [string match *luma_bank2* [$inst getName]]} {
        set box [$inst getBBox]
    }
}
set swire [lindex [[$block findNet VDD] getSWires] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] [expr {[$box xMin] - 20 * $dbu}] $y [$box xMax] [expr {$y + 288}] STRIPE
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *luma_bank3* [$inst getName]]} {
        set bank3 [$inst getBBox]
    }
}
foreach swire [[$block findNet VSS] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [$shape xMin] >= [$bank3 xMin] - $dbu
            && [$shape xMax] <= [$bank3 xMax] + $dbu && [$shape yMin] >= [$bank3 yMin] && [$shape yMax] <= [$bank3 yMax]} {
            odb::dbSBox_destroy $shape
        }
    }
}
set gate [$block findInst scan_out_gate_0]
set chain_net [[$gate findITerm A] getNet]
set gated_net [[$gate findITerm Y] getNet]
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $chain_net
    }
}
odb::dbInst_destroy $gate
odb::dbNet_destroy $gated_net
write_db $::env(BREAK_RESULT)
