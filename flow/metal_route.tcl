# ==============================================================================
# metal_route.tcl    Route of the spare hook-up against held wires
# ==============================================================================

# Starts from 7_0_edit.odb and writes 7_1_route.odb and metal.spef. Every net
# that kept its wire is held, and only the touched nets are routed. Unlike
# the white level route, no held net is ever released and there is no
# fallback to a full route: each later attempt routes the touched nets again
# from new guides, and violations left after the last one stop the stage.
source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $root/flow/eco_round.tcl

set started [clock seconds]
open_stage 7_0_edit.odb 1 0
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

source $root/flow/held_route.tcl

# ==============================================================================
# Touched nets
# ==============================================================================

# The nets without wires must be exactly the touched nets of the edit stage
# that have a load
set handle [open $reports/metal_touched.txt]
set touched {}
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name pins
    if {$pins > 1} {
        lappend touched $name
    }
}
close $handle

set wireless [lsort [unrouted_nets]]
if {$wireless ne [lsort $touched]} {
    utl::error FLW 140 "nets without wires ([llength $wireless]) differ from the touched nets ([llength $touched])"
}
utl::info FLW 141 "[llength $wireless] touched nets to route"

# ==============================================================================
# Route
# ==============================================================================

hold_nets

set attempts 3
set left {}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {$attempt > 1} {
        foreach name $touched {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    lassign [route_passes metal_$attempt 20] left names
    set held_named [lmap name $names {expr {[dict exists $held $name] ? $name : [continue]}}]
    utl::info FLW 142 "attempt $attempt ended with [expr {$left eq {} ? "a pin without access" : "$left violations"}]; held nets named: $held_named"
    if {$left eq "0"} break
}

# Every held net gets its wire back unchanged, and every pin its access
# points, which the held pins lost
foreach name [dict keys $held] {
    release_net $name 1
}
pin_access -verbose 0

if {$left ne "0"} {
    utl::error FLW 143 "touched nets not routed clean after $attempts attempts"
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
