# ==============================================================================
# detail_place.tcl    Legalization and placement checks
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 3_3_repair.odb

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin, macros included, must reach the grid. The check stops the
# stage with an error when a pin or shape is left unconnected.
check_power_grid -net VDD
check_power_grid -net VSS

# Placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_4_place.odb
