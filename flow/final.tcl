# ==============================================================================
# final.tcl    Fill, supplies, final database, DEF and netlist
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 5_5_vt.odb 1 0

set block   [ord::get_db_block]
set reports $build/reports
set final   $build/final
file mkdir $reports $final

# ==============================================================================
# Fill and supplies
# ==============================================================================

# The placer fills a gap only with cells of its neighbours' threshold
# implant, so each flavour gets its own fill list
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose

# global_connect skips dont_touch instances, and the spares are dont_touch
set untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
        $inst setDoNotTouch 0
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# ==============================================================================
# Final views
# ==============================================================================

# Written ahead of extraction, so that they hold no parasitics
write_db      $final/dre.odb
write_def     $final/dre.def
# Fill, decap and tap cells have no logic, so the netlist leaves them out
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/dre.v

# ==============================================================================
# Extracted timing
# ==============================================================================

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/dre.spef

# One read for each corner, or the fast corner keeps estimated wires
read_spef -corner ss $final/dre.spef
read_spef -corner ff $final/dre.spef
read_constraints
write_sdc     $final/dre.sdc
report_corners "extracted"
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# ==============================================================================
# Picture
# ==============================================================================

save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/route.png
