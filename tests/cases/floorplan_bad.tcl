# ==============================================================================
# floorplan_bad.tcl    Floorplan faults that the check must catch
# ==============================================================================

# Sourced by scripts/check_floorplan.tcl after it loads the floorplan and
# placed databases. Each edit breaks one target, in memory only.

# ------------------------------------------------------------------------------
# Utilization: 3,000 extra decap cells on the floorplan
# ------------------------------------------------------------------------------

set decap_master [$floorplan_db findMaster DECAPx10_ASAP7_75t_L]
for {set i 0} {$i < 3000} {incr i} {
    odb::dbInst_create $floorplan $decap_master bad_decap_$i
}

# ------------------------------------------------------------------------------
# Macros: the luma buffer not mirrored
# ------------------------------------------------------------------------------

foreach inst [$placed getInsts] {
    if {[lsearch -exact [split [$inst getName] /] u_luma] >= 0 && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        set luma $inst
    }
}

# ------------------------------------------------------------------------------
# Keep-out and scan: a plain flop against the luma buffer
# ------------------------------------------------------------------------------

set flop [odb::dbInst_create $placed [$placed_db findMaster DFFHQNx1_ASAP7_75t_L] bad_plain_flop]
set luma_box [$luma getBBox]
$flop setLocation [expr {[$luma_box xMax] + 540}] [expr {[$luma_box yMin] + 2700}]
$flop setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Pins: an input stream pin moved to the south edge
# ------------------------------------------------------------------------------

set bterm [$placed findBTerm s_axis_tlast]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[$placed_db getTech] findLayer M5] 50000 0 50024 500
$bpin setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Chains: one scan input left open
# ------------------------------------------------------------------------------

foreach inst [$placed getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
