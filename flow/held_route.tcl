# ==============================================================================
# held_route.tcl    Route of touched nets against held wires
# ==============================================================================

# Sourced after backend_setup.tcl, with ::reports set. Each held net keeps
# its shapes as special wiring, which the router neither moves nor routes
# again, so that only nets without wires are routed.

proc signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {![signal_net $net] || [$net getTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Database object of a name as the router prints it, which may escape
# brackets and slashes that the database name does not
proc find_named {kind name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set object [[ord::get_db_block] find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# Nets that the violations of a router report name
proc violation_nets {report} {
    if {![file exists $report]} {
        utl::error FLW 107 "the router wrote no report $report"
    }
    set handle [open $report]
    set text   [read $handle]
    close $handle
    set count [llength [regexp -all -inline {violation type:} $text]]
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [find_named Net $name]
        if {$net eq "NULL"} {
            utl::error FLW 112 "no net $name in the database"
        }
        lappend names [$net getName]
    }
    return [list $count [lsort -unique $names]]
}

# The router's passes, and the violations at the end; an empty count when it
# stopped on a pin without access point (DRT-1231), with the pins' nets
proc route_passes {tag iterations} {
    set options {}
    if {$iterations > 0} {
        set options [list -droute_end_iter $iterations]
    }
    file delete -force $::reports/${tag}_drc.rpt
    set command [list detailed_route -output_drc $::reports/${tag}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$options]
    set stopped [catch {tee -variable route_log $command} message]
    if {$stopped} {
        if {![regexp {DRT-1231} "$message $route_log"]} {
            utl::error FLW 87 "routing stopped: $message"
        }
        set names {}
        foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            set cut  [string last / $pin]
            set inst [find_named Inst [string range $pin 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 102 "no instance for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
            if {$net ne "NULL"} {
                lappend names [$net getName]
            }
        }
        if {![llength $names]} {
            utl::error FLW 103 "DRT-1231 without a pin named in the router's output"
        }
        return [list {} $names]
    }
    set left [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
    if {$left eq {}} {
        utl::error FLW 89 "no violation count in the router's output"
    }
    lassign [violation_nets $::reports/${tag}_drc.rpt] counted names
    if {$counted != $left} {
        utl::error FLW 109 "the router counted $left violations and its report $counted"
    }
    return [list $left $names]
}


# ==============================================================================
# Held nets
# ==============================================================================

# Each held net: its wire, its special wiring and its guides
set held [dict create]

proc hold_nets {} {
    global held
    set itr  [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set part [odb::dbWirePathShape]
    set shapes 0
    foreach net [[ord::get_db_block] getNets] {
        if {![signal_net $net]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $part]} {
                set shape [odb::dbWirePathShape_shape_get $part]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        # The router gives the pins of special nets no access point, and
        # stopped with a crash while it wrote the access points back where
        # their pins kept the frozen ones; the next route computes them anew
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        dict set held [$net getName] [list $wire $swire $guides]
    }
    utl::info FLW 110 "[dict size $held] nets held ($shapes shapes)"
}

# The net leaves the hold, with its guides; with keep 1 it gets its wire
# back, else it is routed again
proc release_net {name keep} {
    global held
    lassign [dict get $held $name] wire swire guides
    set net [[ord::get_db_block] findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach guide $guides {
        lassign $guide layer via_layer box congested to_term jumper
        set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $made setIsConnectedToTerm $to_term
        $made setIsJumper $jumper
    }
    if {$keep} {
        $wire attach $net
    } else {
        odb::dbWire_destroy $wire
    }
    dict unset held $name
}
