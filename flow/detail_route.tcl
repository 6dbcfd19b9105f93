# ==============================================================================
# detail_route.tcl    Detailed route of the signal layers
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 5_1_grt.odb 1

set reports $build/reports
file mkdir $reports

# ==============================================================================
# Route
# ==============================================================================

detailed_route \
    -output_drc $reports/drt_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

# A jumper repair reroutes its nets, so the check is made on the final wires
if {[repair_antennas -iterations 3 -ratio_margin 10]} {
    detailed_route \
        -output_drc $reports/drt_drc.rpt \
        -verbose 1
}
check_antennas -report_file $reports/drt_antenna.rpt

write_db $build/5_2_route.odb
