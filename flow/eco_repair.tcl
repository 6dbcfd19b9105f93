# ==============================================================================
# eco_repair.tcl    Repair and route round on the routed database
# ==============================================================================

# Hold is repaired at SS, TT and FF
if {![info exists ::env(DRE_CORNERS)]} {
    set ::env(DRE_CORNERS) {ss tt ff}
}
source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $root/flow/eco_round.tcl

# Databases under $build, and the extracted parasitics of the input, by
# default beside it
set input  5_2_route.odb
set output 5_3_eco.odb
set spef   ""
if {[info exists ::env(DRE_ECO_INPUT)]} {
    set input $::env(DRE_ECO_INPUT)
}
if {[info exists ::env(DRE_ECO_OUTPUT)]} {
    set output $::env(DRE_ECO_OUTPUT)
}
if {[info exists ::env(DRE_ECO_SPEF)]} {
    set spef $::env(DRE_ECO_SPEF)
}

eco_open $input
set block [ord::get_db_block]

# ==============================================================================
# Scan port buffers
# ==============================================================================

# Each scan output that a flip-flop drives directly gets a buffer of its own,
# placed at the port and legalized with the repair cells. insert_buffer
# crashed here, so the buffer is made in the database. The resizer stops
# with EST-0104 on nets changed since the parasitics were last set, so the
# hand edits come ahead of them.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core          [$block getCoreArea]
set buffered      0
set index         0
foreach port [get_ports {scan_out[*]}] {
    set bterm  [$block findBTerm [get_full_name $port]]
    set net    [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![[[$driver getInst] getMaster] isSequential]} continue

    while {[$block findInst scan_out_buffer_$index] ne "NULL" || [$block findNet scan_out_net_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    set inner  [odb::dbNet_create $block scan_out_net_$index]
    set box    [$bterm getBBox]
    set x      [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    incr buffered
    incr index
}
utl::info FLW 42 "$buffered scan outputs buffered"

# ==============================================================================
# Clock pins over the slew limit
# ==============================================================================

if {$spef eq ""} {
    set spef $build/[file rootname $input].spef
}
if {![file exists $spef]} {
    utl::error FLW 43 "$spef is missing"
}
eco_parasitics $spef
eco_summary "input"

# Registers that the tree step hung straight on a trunk net, and the far end
# of a long leaf, broke the 60 ps clock slew limit at TT in run 12 (up to
# 154.5 ps). Each group of such clock pins within 25 um of each other gets a
# BUFx4 of its own at its centre, fed from the same net. The limit is taken
# at TT, sign-off's corner for clock slew, 5 ps under its bar. The tree's
# BUFx6f leaves read about 1.5 times their TT slew at SS, so a limit at SS
# would buffer sound leaves again.
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu          [$block getDbUnitsPerMicron]
set slew_scene   [list [sta::find_scene tt]]
set slow_pins    {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isSequential]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
        set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $slew_scene max 0 3])}]
    }
    if {$slew > 55.0} {
        set iterm [$inst findITerm CLK]
        dict lappend slow_pins [[$iterm getNet] getName] [list $iterm $slew]
    }
}
# A scan lockup latch must stay on its launching flop's clock net, so the
# two move behind a new buffer together
proc with_lockup_partners {members net} {
    set found $members
    foreach iterm $members {
        set inst [$iterm getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set launch [[[$inst findITerm D] getNet] getFirstOutput]
            if {$launch ne "NULL"} {
                set clock [[$launch getInst] findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] eq $net} {
                    lappend found $clock
                }
            }
            continue
        }
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set latch [$load getInst]
            if {![$load isInputSignal] || ![string match DLL* [[$latch getMaster] getName]]} continue
            set clock [$latch findITerm CLK]
            if {[$clock getNet] eq $net} {
                lappend found $clock
            }
        }
    }
    # Duplicates go in the order found. Sorting the handles would order them
    # by address, which changes from run to run, and with it the order in
    # which the pins join the new net and the global router's choice between
    # routes of equal cost (builds 22b and 22c).
    set unique {}
    foreach iterm $found {
        if {$iterm ni $unique} {
            lappend unique $iterm
        }
    }
    return $unique
}

# An earlier round's buffers keep their names, so each new one takes the
# next free number
set added 0
set index 0
dict for {net_name entries} $slow_pins {
    set net    [$block findNet $net_name]
    set groups {}
    foreach entry $entries {
        lassign [[[lindex $entry 0] getInst] getLocation] x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] gx gy members
            if {abs($gx - $x) + abs($gy - $y) <= 25 * $dbu} {
                lappend members [lindex $entry 0]
                set count [llength $members]
                set gx [expr {($gx * ($count - 1) + $x) / $count}]
                set gy [expr {($gy * ($count - 1) + $y) / $count}]
                lset groups $i [list $gx $gy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list [lindex $entry 0]]]
        }
    }
    foreach group $groups {
        lassign $group gx gy members
        set members [with_lockup_partners $members $net]
        while {[$block findInst clock_slew_buffer_$index] ne "NULL" || [$block findNet clock_slew_net_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $clock_buffer clock_slew_buffer_$index]
        set local  [odb::dbNet_create $block clock_slew_net_$index]
        $local setSigType CLOCK
        $buffer setLocation [expr {int($gx)}] [expr {int($gy)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $local
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $local
        }
        incr added
        incr index
        utl::info FLW 44 "[llength $members] clock pins on $net_name behind [$buffer getName]"
    }
}

# The hand edits are followed by a fresh read of the parasitics
if {$added} {
    eco_parasitics $spef
    eco_summary "clock slew repaired"
}

# ==============================================================================
# Repair
# ==============================================================================

repair_design -slew_margin 10 -cap_margin 10

# Vt swaps and sizing within the footprint keep the neighbours in place, so
# they are tried first
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap,sizeup_match
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
}

unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]

eco_legalize
eco_summary "repaired"

eco_close

# ==============================================================================
# Route
# ==============================================================================

# The route runs in the session that made the changes, where the global
# router holds the guides of every net
eco_route eco
eco_fill
write_db $build/$output
eco_report [file tail [file rootname $output]]
