# ==============================================================================
# eco_repair_2.tcl    Second repair round on the first round's wires
# ==============================================================================

# The first round's clock edits reroute trunk nets, and its hold repair saw
# them only as placement estimates (hold at FF read +5.2 ps before routing
# and -5.0 ps after it, run 13). This round repairs on the extracted wires,
# and its edits are data nets only.
set ::env(DRE_ECO_INPUT)  5_3_eco.odb
set ::env(DRE_ECO_OUTPUT) 5_4_eco.odb
source $::env(DRE_ROOT)/flow/eco_repair.tcl
