# ==============================================================================
# vt_recover.tcl    Power recovery: SLVT cells with setup to spare to LVT
# ==============================================================================

# Synthesis and the repairs leave about a quarter of the cells on SLVT. An
# SLVT cell leaks about ten times its LVT twin at TT (INVx2: 10.1 nW against
# 0.97 nW) and takes more internal energy a transition, so these cells draw
# most of the block's leakage. Every SLVT cell whose worst setup path at SS
# keeps the bar below after the swap takes the LVT master. The flavours
# share one footprint and pin layout, so the routed wires stand; final.tcl
# places the fill around the new implants. Hold only gains from a slower
# data cell, and cells that drive a clock net are left alone, so that no
# clock arrival moves. A slower cell also drives a slower edge: every pin of
# the nets that a swapped cell drives keeps the slew bar below. Without it,
# run 28C's recovery took a NAND2x1 that drives five flops 60 um away to
# LVT, and the net's slew at SS went from within the limit to 322.3 ps,
# against the kit's 320 ps, in this stage's timing and in sign-off's.
#
# On build 22b's repaired database (5_4_eco.odb) 13,289 of 19,469
# SLVT cells moved, leakage at TT fell from 0.230 to 0.119 mW, and the worst
# setup slack at SS stayed at +8.5 ps.

source $::env(DRE_ROOT)/flow/backend_setup.tcl

set input  5_4_hold.odb
set output 5_5_vt.odb
if {[info exists ::env(DRE_VT_INPUT)]} {
    set input $::env(DRE_VT_INPUT)
}
if {[info exists ::env(DRE_VT_OUTPUT)]} {
    set output $::env(DRE_VT_OUTPUT)
}

# A swapped cell keeps this much setup slack at SS on every path through it,
# and a hold slack no worse than before or this floor, in ps
set setup_bar 30.0
set hold_bar  10.0

# Slew bar in ps at every pin of a net that a swapped cell drives: the kit's
# limit of 320 ps less 5%
set slew_bar 304.0
if {[info exists ::env(DRE_VT_SETUP_BAR)]} {
    set setup_bar $::env(DRE_VT_SETUP_BAR)
}

open_stage $input 1 0
set block [ord::get_db_block]
set db    [ord::get_db]

# The repair round's fill and decap follow the implants of their old
# neighbours: they are taken out, and final.tcl fills around the new ones
remove_fillers

# The repair round's extraction of the same wires
set spef $build/[file rootname $input].spef
if {![file exists $spef]} {
    utl::error FLW 90 "$spef is missing"
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints
report_corners "before"

# ==============================================================================
# Candidates
# ==============================================================================

# Worst setup and hold slack over the instance's signal pins, in ps
proc instance_slacks {inst} {
    set setup 1e9
    set hold  1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set s [get_property $pin slack_max]
        set h [get_property $pin slack_min]
        if {![string is double -strict $s] || ![string is double -strict $h]} continue
        if {$s < $setup} { set setup $s }
        if {$h < $hold}  { set hold $h }
    }
    return [list $setup $hold]
}

# Worst slew in ps over the pins of the nets that the instance drives
proc driven_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set pin [sta::find_pin [$other getName]]
            if {$pin eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# A cell is in the clock network if it drives a clock net
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set candidates {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    if {[$master getType] ne "CORE"} continue
    incr slvt
    if {[$inst isDoNotTouch]} continue
    if {[drives_clock $inst]} continue
    set twin [$db findMaster [string range $name 0 end-2]L]
    if {$twin eq "NULL"} continue
    lassign [instance_slacks $inst] setup hold
    if {$setup < $setup_bar} continue
    lappend candidates [list [$inst getName] $setup $hold [$twin getName] $name]
}
utl::info FLW 91 "[llength $candidates] of $slvt SLVT cells keep $setup_bar ps at SS before the swap"

# ==============================================================================
# Swap
# ==============================================================================

# All candidates swap at once. Every swapped cell that a path through it
# now takes under the bar goes back, all of them after one timing update,
# and the check repeats until none does; going back only gives slack back
# and makes edges faster, so it ends. A path under the bar gives back all its
# swapped cells, and so does a driven net over the slew bar.
set swapped {}
foreach entry $candidates {
    lassign $entry name setup hold twin own
    replace_cell $name $twin
    lappend swapped $entry
}
utl::info FLW 92 "[llength $swapped] cells swapped to LVT"
set round 0
while {1} {
    incr round
    set kept {}
    set back {}
    foreach entry $swapped {
        lassign $entry name setup hold twin own
        set inst [$block findInst $name]
        lassign [instance_slacks $inst] new_setup new_hold
        set slew [driven_slew $inst]
        if {$slew > $slew_bar} {
            utl::info FLW 170 "$name drives a net at [format %.1f $slew] ps of slew"
        }
        if {$new_setup < $setup_bar || $new_hold < min($hold, $hold_bar) || $slew > $slew_bar} {
            lappend back $entry
        } else {
            lappend kept $entry
        }
    }
    foreach entry $back {
        lassign $entry name setup hold twin own
        replace_cell $name $own
    }
    set swapped $kept
    utl::info FLW 93 "round $round: [llength $back] cells back to SLVT, [llength $swapped] on LVT"
    if {[llength $back] == 0} break
}
report_corners "after"

write_db $build/$output
