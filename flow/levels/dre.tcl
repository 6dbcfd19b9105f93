# ==============================================================================
# dre.tcl    Outline settings of the released block
# ==============================================================================

# Sourced by flow/setup.tcl and scripts/check_floorplan.tcl when DRE_LEVEL is
# dre. The frozen floorplan, and so the white level and start of frame
# databases built on it, take these values. Every setting that follows the
# outline is here; the stage scripts hold none.

# ==============================================================================
# Outline
# ==============================================================================

# Core 2:1 at 53% utilization after the scan swap and taps. The margin at the
# sides is the aspect ratio times the margin at top and bottom, so the die
# keeps the core's ratio.
set level(core_rows) 454
set level(aspect)    2
set level(margin_y)  1.08

# ==============================================================================
# Macros
# ==============================================================================

# North row, west to east in data-flow order, as facing pairs centred on the
# core. The west macro of a pair is mirrored.
set level(north_row) {
    {u_luma       u_lbuf_l2_r0}
    {u_lbuf_l2_r1 u_lbuf_l2_r2}
    {u_lbuf_l2_r3 u_lbuf_l3_r0}
    {u_lbuf_l3_r1 u_lbuf_l3_r2}
    {u_lbuf_l3_r3 u_lbuf_l4_r0}
    {u_lbuf_l4_r1 u_lbuf_l4_r2}
    {u_lbuf_l4_r3 u_skip}
}

# Facing pairs on the south edge: west, east, master, and where the pair
# stands ("middle" centres its channel on the core, a number puts its west
# edge that far from the core's west edge)
set level(south_pairs) {
    {u_wbank0 u_wbank1 fakeram_256x64 middle}
}

# ==============================================================================
# Pins
# ==============================================================================

# Clock, reset and scan pins on the south edge, from this far east of the
# core's west edge to 4 um west of the named macro
set level(south_pin_low)   20
set level(south_pin_bound) u_wbank0

# ==============================================================================
# Rows, grid and placement
# ==============================================================================

# Rows within the keep-out of a macro are removed, so no cell can be placed
# there. 2 um leaves the M4 pin escapes and the macro supply vias clear.
set level(keepout) 2.0

# Strap pitches (um) of the signal-layer straps
set level(m5_pitch) 5.4
set level(m6_pitch) 5.4
set level(m7_pitch) 21.6

# Global placement target density and padding (sites on each side)
set level(density) 0.60
set level(padding) 1

# Retries of the routed repair rounds' route after a pin without an access
# point
set level(eco_route_retries) 2

# ==============================================================================
# Floorplan check
# ==============================================================================

# Die in um, and the utilization band in percent
set level(die)         {249.48 124.74}
set level(utilization) {53.0 0.5}
