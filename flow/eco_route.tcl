# ==============================================================================
# eco_route.tcl    Route stage of the white level ECO
# ==============================================================================

# Starts from the edited database (6_0_edit.odb), in which the nets that the
# change touched have no wires and new guides, and every other net keeps its
# frozen wires. Writes 6_1_route.odb and the extracted parasitics eco.spef,
# which the repair round reads.
#
# DRE_ECO_ROUTE chooses how:
#   held   every net that keeps its wire is held: its wire is set aside and
#          its shapes stand in as special wiring, which the router neither
#          moves nor reroutes, and only the touched nets are routed. The
#          held wires then go back to their nets unchanged. Where
#          violations are left, the held nets that they name lose their
#          wires and the route runs again incrementally, every other wire
#          kept in the router (up to three attempts, the later ones on
#          every net named). If violations are still left, the route falls
#          back to full.
#   full   every signal wire is destroyed and routed again along its old
#          guide. This routes clean, but every net is rerouted.
#
# Routing only the touched nets and keeping every other wire in the router
# (the router's incremental mode) did not converge on this splice: the
# router moved untouched nets around the new ones and kept 35 violations
# through 60 passes, whether the nets that they named were routed again or
# not. Holding the untouched wires, as the ECO notes of 'signoff help
# closing' describe, left 5, and the incremental route of the 5 held nets
# that they named then ended with none.
#
# The router crashed (signal 11) writing access points back to the pins of
# held nets, which it gives none, where those pins kept the frozen
# database's; held pins therefore lose theirs, and pin_access computes them
# all again once the wires are back. Routing again while other nets were
# still held stopped on guides not connected to their pins (DRT-0218).
source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $root/flow/eco_round.tcl

set mode held
if {[info exists ::env(DRE_ECO_ROUTE)] && $::env(DRE_ECO_ROUTE) ne ""} {
    set mode $::env(DRE_ECO_ROUTE)
}
if {$mode ni {held full}} {
    utl::error FLW 100 "unknown route mode '$mode': held or full"
}

set started [clock seconds]
open_stage 6_0_edit.odb 1 0
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

source $root/flow/held_route.tcl

# Every signal wire is destroyed and routed again along its guide
proc route_full {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![signal_net $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    utl::info FLW 91 "$destroyed wires destroyed, every net routed again along its guide"
    lassign [route_passes eco 0] left
    if {$left eq {}} {
        utl::error FLW 105 "the route ended on a pin without access"
    }
    return $left
}

# ==============================================================================
# Route
# ==============================================================================

set wireless [unrouted_nets]
utl::info FLW 101 "route mode $mode, [llength $wireless] nets without wires"

if {$mode eq "full"} {
    set left [route_full]
} else {
    # First the touched nets alone, against the held wires
    hold_nets
    lassign [route_passes eco 10] left names
    set released [lmap name $names {expr {[dict exists $held $name] ? $name : [continue]}}]
    utl::info FLW 88 "held route ended with [expr {$left eq {} ? "a pin without access" : "$left violations"}]; held nets named: $released"
    if {$left ne {} && $left > 0} {
        file copy -force $reports/eco_drc.rpt $reports/eco_drc_held.rpt
    }

    # Every held net gets its wire back unchanged, and every pin its access
    # points, which the held pins lost
    foreach name [dict keys $held] {
        release_net $name 1
    }
    pin_access -verbose 0

    # What is left is routed incrementally: the named held nets lose their
    # wires first, then, in each later attempt, every net named
    set attempts 4
    set cleared  $released
    for {set attempt 2} {$left ne "0" && $attempt <= $attempts} {incr attempt} {
        set count 0
        foreach name $released {
            set net [$block findNet $name]
            if {[signal_net $net] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        utl::info FLW 113 "route attempt $attempt: $count named nets lose their wires"
        lassign [route_passes eco 20] left names
        if {$left ne {} && $left > 0} {
            file copy -force $reports/eco_drc.rpt $reports/eco_drc_attempt$attempt.rpt
        }
        set released [lmap name $names {expr {[signal_net [$block findNet $name]] ? $name : [continue]}}]
        set cleared [lsort -unique [concat $cleared $released]]
        utl::info FLW 114 "route attempt $attempt ended with [expr {$left eq {} ? "a pin without access" : "$left violations"}]"
    }
    utl::info FLW 104 "[llength $wireless] touched nets and [llength $cleared] named nets routed: $cleared"

    # What is still left is routed in full, which routes clean but reroutes
    # every net
    if {$left ne "0"} {
        utl::warn FLW 108 "the held route did not converge; every net is routed again"
        set left [route_full]
    }
}

if {$left > 0} {
    utl::warn FLW 92 "$left router violations left"
}
eco_fill

# The repair round reads the route and these parasitics
write_db $build/6_1_route.odb
eco_report eco
utl::info FLW 106 "ECO route ($mode) took [expr {[clock seconds] - $started}] s"
