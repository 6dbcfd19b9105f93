# ==============================================================================
# eco_route.tcl    Route the nets that the timing repair changed
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 5_3_eco_repair.odb 1

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Signal nets with two or more pins and no wires
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open_nets
    }
}
utl::info FLW 41 "$open_nets nets without wires"

# The detailed router keeps the wires of every other net
if {$open_nets > 0} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/eco_antenna.rpt

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
}
report_corners "after ECO"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold.rpt

write_db $build/5_3_eco.odb
