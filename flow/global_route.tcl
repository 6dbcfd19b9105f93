# ==============================================================================
# global_route.tcl    Global route, antenna repair, routed timing
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 4_1_cts.odb 1 0

set reports $build/reports
file mkdir $reports

# ==============================================================================
# Global route
# ==============================================================================

global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/grt_congestion.rpt

estimate_parasitics -global_routing
read_constraints
report_corners "global route"

# ==============================================================================
# Timing repair on routed estimates
# ==============================================================================

# Hold repair aims 15 ps above zero. In run 9 the worst hold path lost
# 10.6 ps between these estimates and extraction, and legalizing the hold
# cells cost more, so a second round repairs what the first round's
# legalization and rerouting left.
proc repair_round {round} {
    global_route -start_incremental
    if {$round == 1} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
    unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
    repair_timing -hold -hold_margin 15 -max_buffer_percent 25
    set_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
    detailed_placement
    global_route -end_incremental -congestion_report_file $::build/reports/grt_congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    report_corners "repair round $round"
}

repair_round 1
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 10.0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
    repair_round 2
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
