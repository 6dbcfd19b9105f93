# ==============================================================================
# floorplan.tcl    Die, core, rows and tracks
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 1_synth.odb

# ==============================================================================
# Outline
# ==============================================================================

# Core 2:1 at 53% utilization after the scan swap and taps. The margin is
# twice as wide at the sides as at top and bottom, so the die stays 2:1.
set core_rows   454
set core_height [expr {$core_rows * 0.27}]
set core_width  [expr {2 * $core_height}]
set margin_y    1.08
set margin_x    [expr {2 * $margin_y}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ==============================================================================
# Tie cells
# ==============================================================================

# One tie cell for each load, placed beside it
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $build/2_1_floorplan.odb
