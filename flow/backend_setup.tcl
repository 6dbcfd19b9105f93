# ==============================================================================
# backend_setup.tcl    Slow and fast corners for the routing stages
# ==============================================================================

set root     $::env(DRE_ROOT)
set build    $::env(DRE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib  $platform/lib/NLDM

set_thread_count $::env(THREADS)
suppress_message STA 1212

# ==============================================================================
# Corners
# ==============================================================================

# Setup closes at SS (0.63 V, 100 C), hold at SS and FF. A hand-off view
# loads one corner alone.
set corners {ss ff}
if {[info exists ::env(DRE_CORNERS)]} {
    set corners $::env(DRE_CORNERS)
}
define_corners {*}$corners

foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {L R SL} {
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    }

    # The macros have one typical view at both corners, derated in the
    # constraints
    read_liberty -corner $corner $build/macros/fakeregfile_128x64.lib
    read_liberty -corner $corner $build/macros/fakeram_256x64.lib
}

# ==============================================================================
# Cells kept out of repair
# ==============================================================================

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ==============================================================================
# Stage database
# ==============================================================================

# $tree is 1 once the clock tree is built, so that the constraints
# propagate the clock. A stage that loads parasitics passes constrain 0 and
# calls read_constraints once they are loaded (see there).
proc open_stage {database tree {constrain 1}} {
    global root build platform dont_use_cells
    read_db $build/$database
    set ::clock_tree_built $tree
    set ::constraints_read 0
    if {$constrain} {
        read_constraints
    }
    source $platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # The platform estimates clock wires at 51 ohm/um, and the tree runs on
    # M5 at about 19
    set_wire_rc -clock -layer M5

    set_dont_use $dont_use_cells
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# The port budgets take their reference register (at_mean_arrival) when the
# constraints are read, and keep it. Read before any parasitics, the choice
# rests on clock arrivals without wires: in run 19 the routed stages took a
# register 31 ps ahead of the mean at SS, so the flow read the m_axis_tready
# paths +19.9 ps where sign-off, choosing on its own extraction, read
# -11.1 ps. The routing stages therefore read the constraints once their
# parasitics are in. They are read once a session: a second read redefines
# the clock, which deletes the input delays that name a reference pin.
proc read_constraints {} {
    if {$::constraints_read} {
        return
    }
    read_sdc $::root/constraints/dre_flow.sdc
    set ::constraints_read 1
}

# Worst setup and hold slack at each corner, in ps
proc report_corners {title} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%-24s %-3s setup %8.1f  hold %8.1f" $title $corner $setup $hold]
    }
    puts [format "%-24s     setup TNS %8.1f" $title [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
