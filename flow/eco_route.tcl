# ==============================================================================
# eco_route.tcl    Route, fill and extract the repaired database
# ==============================================================================

if {![info exists ::env(DRE_CORNERS)]} {
    set ::env(DRE_CORNERS) {ss tt ff}
}
source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $root/flow/eco_round.tcl

set repaired 5_3_eco_repair.odb
set output   5_3_eco.odb
if {[info exists ::env(DRE_ECO_REPAIRED)]} {
    set repaired $::env(DRE_ECO_REPAIRED)
}
if {[info exists ::env(DRE_ECO_OUTPUT)]} {
    set output $::env(DRE_ECO_OUTPUT)
}

open_stage $repaired 1
set reports $build/reports
file mkdir $reports

eco_route eco
eco_fill
write_db $build/$output
eco_report [file tail [file rootname $output]]
