# ==============================================================================
# scan_stitch.tcl    Eight scan chains of equal length, by placement
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 3_1_spares.odb

set block  [ord::get_db_block]
set chains 8

# The net that a port reaches through any port buffer: for an input the
# net that the buffer drives, for an output the net into the buffer
proc inner_net {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isCore] || [llength [$inst getITerms]] > 4} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && $other ne $iterm} {
                return [list $net [$other getNet] $other]
            }
        }
    }
    return [list $net $net {}]
}

# ==============================================================================
# Order
# ==============================================================================

# Flops are split into vertical stripes of equal count from west to east.
# Each chain climbs the west half of its stripe and comes back down the east
# half, in row bands of alternating direction, so that its ends lie near the
# scan pins on the south edge and every link joins near neighbours.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 20 "only $count scan flops"
}

proc walk {flops upward} {
    set band 2160
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        lappend keyed [list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first  [expr {$chain * $count / $chains}]
    set last   [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set ordered [concat \
        [walk [lrange $flops $first [expr {$middle - 1}]] 1] \
        [walk [lrange $flops $middle $last] 0]]

    # ==========================================================================
    # Links
    # ==========================================================================

    lassign [inner_net scan_in\[$chain\]] port_net head_net
    set previous $head_net
    foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_[llength $lengths]_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The tail replaces the constant that drove scan_out until now
    lassign [inner_net scan_out\[$chain\]] port_net tail_net buffer_input
    set old_drivers {}
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
        }
    }
    if {$buffer_input ne {}} {
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set bterm [$block findBTerm scan_out\[$chain\]]
        $bterm disconnect
        $bterm connect $previous
    }
    foreach inst $old_drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$tail_net getITerms]] == 0 && [llength [$tail_net getBTerms]] == 0} {
        odb::dbNet_destroy $tail_net
    }

    lappend lengths [llength $ordered]
}

utl::info FLW 21 "stitched $chains chains of [join $lengths {, }] flops"

# ==============================================================================
# Scan port buffers
# ==============================================================================

# The placement buffers went in while scan_in was unloaded and scan_out was
# tied, so the chain ends would meet their ports directly. Each such port
# gets a buffer at its pin now, ahead of legalization and the clock tree.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_bottom   [[$block getCoreArea] yMin]
set added         0
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach direction {in out} {
        set port_name scan_${direction}\[$chain\]
        set bterm    [$block findBTerm $port_name]
        set port_net [$bterm getNet]
        set iterms   [$port_net getITerms]
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

        set buffer [odb::dbInst_create $block $buffer_master scan_${direction}_buffer_$chain]
        set net    [odb::dbNet_create $block scan_${direction}_port_$chain]
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        if {$direction eq "in"} {
            foreach iterm [$port_net getITerms] {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
        } else {
            $bterm disconnect
            $bterm connect $net
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] $core_bottom
        $buffer setPlacementStatus PLACED
        incr added
    }
}
utl::info FLW 22 "$added scan port buffers added"

write_db $build/3_2_scan_stitch.odb
