# ==============================================================================
# repair.tcl    Electrical and setup repair on the global placement
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 3_2_scan_stitch.odb

estimate_parasitics -placement

# ==============================================================================
# Slew, capacitance and fanout
# ==============================================================================

# 10% margin for routing detours
repair_design -slew_margin 10 -cap_margin 10

# ==============================================================================
# Setup
# ==============================================================================

# Ideal clocks until the tree is built, so hold waits for that stage
repair_timing -setup -repair_tns 100 -verbose

# Repaired timing
report_worst_slack -max
report_tns

write_db $build/3_3_repair.odb
