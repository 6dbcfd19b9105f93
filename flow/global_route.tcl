# ==============================================================================
# global_route.tcl    Global route, antenna repair, routed timing
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 4_1_cts.odb 1

set reports $build/reports
file mkdir $reports

# ==============================================================================
# Global route
# ==============================================================================

global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/grt_congestion.rpt

estimate_parasitics -global_routing
report_corners "global route"

# ==============================================================================
# Timing repair on routed estimates
# ==============================================================================

# Only misses are repaired, and the changed nets are routed again
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
    }
    # The smaller HB delay cells only, as in the tree stage
    unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
    repair_timing -hold -hold_margin 10 -max_buffer_percent 25
    set_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_corners "repaired at global route"
}

# ==============================================================================
# Antennas
# ==============================================================================

# ASAP7 has no diode cell, so the repair inserts jumpers to a higher layer
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/grt_antenna.rpt

estimate_parasitics -global_routing
report_corners "after antenna repair"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

write_db $build/5_1_grt.odb
