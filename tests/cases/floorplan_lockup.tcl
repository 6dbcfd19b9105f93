# ==============================================================================
# floorplan_lockup.tcl    Correct lockup latches in the placed chains
# ==============================================================================

# Sourced by scripts/check_floorplan.tcl after it loads the databases. The
# latches are inserted in memory with the structure that the flow gives
# them, and the check must pass with them. floorplan_lockup_bad.tcl builds
# on these.

# The loads on the way from a net to the next scan input or scan_out port,
# through buffers and latches, and the flop or port at the end
proc lockup_branch {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list {} [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list [list $iterm] $inst]
        }
        set output [expr {[regexp {^D[HL]Lx} $master] ? "Q" : "Y"}]
        set through [expr {[regexp {^(BUF|HB)} $master] || ($output eq "Q" && [[$iterm getMTerm] getName] eq "D")}]
        if {$through && [[$inst findITerm $output] getNet] ne "NULL"} {
            lassign [lockup_branch [[$inst findITerm $output] getNet]] path end
            if {$end ne {}} {
                return [list [concat [list $iterm] $path] $end]
            }
        }
    }
    return {}
}

# Flops of a chain in order from scan_in
proc lockup_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[llength [set found [lockup_branch $net]]]} {
        set flop [lindex $found 1]
        if {[string match scan_out* $flop]} break
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# A latch after flop POSITION of a chain (-1 for scan_in), moved on to the
# first hop whose two flops sit on different clock nets when STEP is set.
# D goes on the launching net, CLK on the launching flop's clock, and Q on
# to the way that led to the next flop.
proc lockup_insert {block chain position name {master DLLx1_ASAP7_75t_L} {step 1}} {
    set flops [lockup_chain $block $chain]
    if {$position < 0} {
        set launch {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clock [[[lindex $flops 0] findITerm CLK] getNet]
        set beside [lindex $flops 0]
    } else {
        while {$step && $position < [llength $flops] - 1} {
            set here [[[lindex $flops $position] findITerm CLK] getNet]
            set next [[[lindex $flops [expr {$position + 1}]] findITerm CLK] getNet]
            if {$here ne $next} break
            incr position
        }
        set launch [lindex $flops $position]
        set net [[$launch findITerm QN] getNet]
        set clock [[$launch findITerm CLK] getNet]
        set beside $launch
    }
    # The latch takes over the way from the last net that also has other
    # loads, so that no functional load ends up behind it
    lassign [lockup_branch $net] path capture
    set load {}
    foreach iterm $path {
        set net_loads [llength [[$iterm getNet] getBTerms]]
        foreach other [[$iterm getNet] getITerms] {
            incr net_loads [$other isInputSignal]
        }
        if {$load eq {} || $net_loads > 1} {
            set load $iterm
        }
    }
    if {$load eq {}} {
        error "no load to move on chain $chain after flop $position"
    }

    set db [$block getDataBase]
    set latch [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm VDD] connect [$block findNet VDD]
    [$latch findITerm VSS] connect [$block findNet VSS]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock
    [$latch findITerm Q] connect $output
    $load disconnect
    $load connect $output

    # On the flop's own site, which is clear of every keep-out, since a site
    # beside it can fall within a macro's
    set box [$beside getBBox]
    $latch setOrient [$beside getOrient]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    return [list $latch $launch $capture]
}

# ------------------------------------------------------------------------------
# One latch in every chain and a second one in chain 0
# ------------------------------------------------------------------------------

for {set chain 0} {$chain < 8} {incr chain} {
    lockup_insert $placed $chain [expr {50 + 60 * $chain}] scan_lockup_${chain}_1
}
lassign [lockup_insert $placed 0 400 scan_lockup_0_2] latch

# The second one behind a buffer of the launching QN net, as the routed
# repair leaves a latch whose launching net it buffered
set data [[$latch findITerm D] getNet]
set buffer [odb::dbInst_create $placed [[$placed getDataBase] findMaster BUFx2_ASAP7_75t_R] scan_lockup_0_2_buffer]
set branch [odb::dbNet_create $placed scan_lockup_0_2_d]
[$buffer findITerm VDD] connect [$placed findNet VDD]
[$buffer findITerm VSS] connect [$placed findNet VSS]
[$buffer findITerm A] connect $data
[$buffer findITerm Y] connect $branch
[$latch findITerm D] disconnect
[$latch findITerm D] connect $branch
$buffer setLocation {*}[$latch getLocation]
$buffer setPlacementStatus PLACED
