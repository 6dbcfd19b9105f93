# ==============================================================================
# metal_route.tcl    Route of the spare hook-up against held wires
# ==============================================================================

# One attempt a session (DRE_METAL_ATTEMPT, from 1). The first starts from
# 7_0_edit.odb, a later one from the database of the attempt before. A clean
# attempt writes 7_1_route.odb and metal.spef; one with violations writes
# 7_1_attemptN.odb for the next. Every net that kept its wire is held, and
# only the touched nets are routed. A held signal net that shorts a touched
# net, or that a later attempt's violation pairs with one, is released and
# routed with them in the next attempt (at most twelve such nets). There is
# no fallback to a full route: violations left after the last attempt stop
# the stage.
source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $root/flow/eco_round.tcl

set started [clock seconds]
set attempt  $::env(DRE_METAL_ATTEMPT)
set attempts 5
open_stage [expr {$attempt == 1 ? "7_0_edit.odb" : "7_1_attempt[expr {$attempt - 1}].odb"}] 1 0
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

source $root/flow/held_route.tcl

# ==============================================================================
# Touched nets
# ==============================================================================

# The nets without wires must be the touched nets of the edit stage that have
# a load, all of them in the first attempt
set handle [open $reports/metal_touched.txt]
set touched {}
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name pins
    if {$pins > 1} {
        lappend touched $name
    }
}
close $handle

# Held nets released by the attempts before, which count as touched from now
set released_file $reports/metal_released.txt
set released {}
if {$attempt > 1 && [file exists $released_file]} {
    set handle [open $released_file]
    set released [split [string trim [read $handle]] \n]
    close $handle
}
lappend touched {*}$released

set wireless [lsort [unrouted_nets]]
if {($attempt == 1 && $wireless ne [lsort $touched]) || ![llength $wireless] ||
    [llength [lmap name $wireless {expr {$name in $touched ? [continue] : $name}}]]} {
    utl::error FLW 140 "nets without wires ([llength $wireless]) are not the touched nets ([llength $touched])"
}
utl::info FLW 141 "attempt $attempt: [llength $wireless] touched nets to route, [llength $released] of them released"

# ==============================================================================
# Route
# ==============================================================================

# The router takes held wires as special wiring, against which it does not
# judge corner spacing. Each attempt therefore ends with the router's own
# check over the touched nets' area once the held wires are back. The
# touched nets that a violation names lose their wires, and the violation
# gets either a blockage on its layer, the marker and 0.05 um around it, for
# every later attempt, or the release of its held partner (see below). The
# router reads blockages only when
# a session loads the database, hence one attempt a session. The blockages
# are in place while the router works and removed before every check.
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {$dbu / 20}]
set area   {}
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set area [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]] - 5 * $dbu}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]] - 5 * $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]] + 5 * $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]] + 5 * $dbu}]]

# Violations of a check report that name a touched net: type, layer, marker
# box in database units, the touched nets named and the other signal nets
# named (clock nets left out)
proc touched_violations {report} {
    global touched dbu
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found {}
    foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        set names {}
        set others {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [find_named Net $name]
            if {$net eq "NULL"} continue
            if {[$net getName] in $touched} {
                lappend names [$net getName]
            } elseif {[signal_net $net] && [$net getSigType] ne "CLOCK"} {
                lappend others [$net getName]
            }
        }
        if {[llength $names]} {
            lappend found [list $type $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] $names $others]
        }
    }
    if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline {bbox = } $text]]} {
        utl::error FLW 147 "unparsed violation in $report"
    }
    return $found
}

# Blockages of the earlier attempts
set blockage_file $reports/metal_blockages.txt
set kept {}
if {$attempt > 1} {
    set handle [open $blockage_file]
    set kept [split [string trim [read $handle]] \n]
    close $handle
}
set blockages {}
foreach entry $kept {
    lassign $entry layer x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
}
utl::info FLW 152 "attempt $attempt: [llength $blockages] blockages"

hold_nets
lassign [route_passes metal_$attempt 20] left names
set held_named [lmap name $names {expr {[dict exists $held $name] ? $name : [continue]}}]

# Every held net gets its wire back unchanged, and every pin its access
# points, which the held pins lost
foreach name [dict keys $held] {
    release_net $name 1
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
pin_access -verbose 0
if {$left eq {}} {
    utl::error FLW 142 "attempt $attempt: the router ended with a pin without access; held nets named: $held_named"
}

set report $reports/metal_check_$attempt.rpt
drt::check_drc -box $area -output_file $report -marker_name metal_check
odb::dbMarkerCategory_destroy [$block findMarkerCategory metal_check]
set violations [touched_violations $report]

# A violation that the router leaves against a held wire is taken like one
# found once the held wires are back, so the touched net is routed again
# around a blockage. One that names no touched net stops the stage.
if {$left ne "0" && ![llength $violations]} {
    utl::error FLW 142 "attempt $attempt: the router ended with $left violations, none on a touched net; held nets named: $held_named"
}
utl::info FLW 148 "attempt $attempt: [llength $violations] violations on touched nets after the held wires are back"

if {[llength $violations]} {
    if {$attempt >= $attempts} {
        utl::error FLW 143 "touched nets not routed clean after $attempts attempts"
    }
    set reroute {}
    foreach violation $violations {
        lassign $violation type layer box names others
        lassign $box x0 y0 x1 y1
        lappend reroute {*}$names
        # A held wire across a touched pin's only way in shorts it wherever
        # the blockage is, and a spacing that a blockage did not cure in the
        # first attempt is not cured by another: the held partner moves then.
        # Otherwise, or with no held signal net named, the touched net goes
        # round a blockage.
        if {[llength $others] && ([string match -nocase *short* $type] || $attempt > 1)} {
            foreach name $others {
                if {$name ni $released} {
                    lappend released $name
                }
                lappend reroute $name
            }
        } else {
            lappend kept [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    if {[llength $released] > 12} {
        utl::error FLW 153 "attempt $attempt: more than twelve held nets to release: $released"
    }
    set reroute [lsort -unique $reroute]
    foreach name $reroute {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    set handle [open $blockage_file w]
    puts $handle [join $kept \n]
    close $handle
    set handle [open $released_file w]
    puts $handle [join $released \n]
    close $handle
    write_db $build/7_1_attempt$attempt.odb
    utl::info FLW 149 "attempt $attempt: [llength $kept] blockages and [llength $released] released nets for the next attempt; routed again: $reroute"
    exit 0
}

# ==============================================================================
# Checks and reports
# ==============================================================================

# Only the touched nets may have changed their wires, and each must now have
# one
foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        utl::error FLW 144 "touched net $name has no wire"
    }
}
if {[llength [unrouted_nets]]} {
    utl::error FLW 145 "unrouted nets: [lrange [unrouted_nets] 0 9]"
}

check_antennas -report_file $reports/metal_antenna.rpt

write_db $build/7_1_route.odb
eco_report metal

# New paths through the flag, at SS for setup and at FF for hold
report_checks -path_delay max -through [get_nets {u_parser/frame_start*}] -group_path_count 5 \
    -corner ss -digits 1 -fields {slew cap} > $reports/metal_new_setup.rpt
report_checks -path_delay min -through [get_nets {u_parser/frame_start*}] -group_path_count 5 \
    -corner ff -digits 1 -fields {slew cap} > $reports/metal_new_hold.rpt
report_checks -path_delay max -through [get_nets u_residual/sum_user_frame*] -corner ss -digits 1 \
    -fields {slew cap} >> $reports/metal_new_setup.rpt
report_checks -path_delay min -through [get_nets u_residual/sum_user_frame*] -corner ff -digits 1 \
    -fields {slew cap} >> $reports/metal_new_hold.rpt
utl::info FLW 146 "metal route took [expr {[clock seconds] - $started}] s"
