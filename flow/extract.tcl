# ==============================================================================
# extract.tcl    Parasitics of the routed database
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 5_2_route.odb 1

# Extraction runs in a session of its own. Run in the repair round's own
# session, it left the detailed router unable to read the existing wires
# (1.97 million violations in its first pass, run 12).
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
