# ==============================================================================
# global_place.tcl    Timing- and routability-driven global placement
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 2_6_pdn.odb

# Synthesis buffers are replaced by the placer's own, which follow distance
remove_buffers
buffer_ports -inputs -outputs

# Placement
set density 0.60

global_placement \
    -timing_driven \
    -routability_driven \
    -density   $density \
    -pad_left  1 \
    -pad_right 1

# Placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
