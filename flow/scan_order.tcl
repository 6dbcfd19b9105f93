# ==============================================================================
# scan_order.tcl    Scan chains restitched in clock tree order
# ==============================================================================

# Sourced by cts.tcl once the tree is built and the port registers are hung,
# ahead of hold repair, so that no delay cell goes on a hop that the new
# order removes

set chains       8
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Scan inputs and scan_out ports that a net reaches through buffers and
# delay cells
proc scan_loads {net} {
    set found    {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $iterm]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Chains as stitched by placement
# ==============================================================================

set heads     {}
set tails     {}
set lengths   {}
set on_chain  {}
set old_hpwl  0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net   [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            utl::error FLW 120 "chain $chain splits or stops after [llength $flops] flops at [$net getName]"
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                utl::error FLW 121 "chain $chain ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            utl::error FLW 122 "chain $chain meets [$inst getName] twice"
        }
        dict set on_chain [$inst getName] $chain
        if {[llength $flops]} {
            lassign [flop_centre [lindex $flops end]] lx ly
            lassign [flop_centre $inst] cx cy
            incr old_hpwl [expr {abs($lx - $cx) + abs($ly - $cy)}]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend heads   [lindex $flops 0]
    lappend tails   [lindex $flops end]
    lappend lengths [llength $flops]
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
if {[tcl::mathop::+ {*}$lengths] != $scan_count} {
    utl::error FLW 123 "chains hold [tcl::mathop::+ {*}$lengths] of $scan_count scan flops"
}

# ==============================================================================
# Leaves and arrivals
# ==============================================================================

# Each flop between the chain ends is keyed by its leaf net and its clock
# arrival at SS and FF, midway between early and late
set fixed {}
foreach inst [concat $heads $tails] {
    dict set fixed [$inst getName] 1
}
set arrival {}
set leaves  {}
foreach name [dict keys $on_chain] {
    set inst  [$block findInst $name]
    set times [clock_times [iterm_pin [$inst findITerm CLK]]]
    dict set arrival $name [list [dict get $times ss] [dict get $times ff]]
    if {[dict exists $fixed $name]} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}

# ==============================================================================
# Order
# ==============================================================================

# Leaves are laid out west to east and cut into the chains' shares. Each
# share climbs its west half and comes back down its east half in bands, so
# that both chain ends stay at the south edge.
proc centroid_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [flop_centre $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Flops west to east, a leaf's flops kept together in the order of its
# centroid and split only where a share ends
set west_to_east {}
set keyed {}
dict for {leaf insts} $leaves {
    lappend keyed [list [lindex [centroid_of $insts] 0] $leaf]
}
foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    set insts [dict get $leaves [lindex $entry 1]]
    set insts [lsort -command {apply {{a b} {
        expr {[lindex [flop_centre $a] 0] - [lindex [flop_centre $b] 0]}
    }}} $insts]
    lappend west_to_east {*}$insts
}

# A hop to a clock later than this at either corner needs a lockup latch
set late_step {ss 12e-12 ff 8e-12}

proc later {launch capture} {
    lassign [dict get $::arrival [$launch getName]] launch_ss launch_ff
    lassign [dict get $::arrival [$capture getName]] capture_ss capture_ff
    return [expr {$capture_ss - $launch_ss > [dict get $::late_step ss] || $capture_ff - $launch_ff > [dict get $::late_step ff]}]
}

proc distance_between {a b} {
    lassign [flop_centre $a] ax ay
    lassign [flop_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The parts of one band, each the flops of one leaf in the band. The walk
# goes on to the nearest part whose flops are all clocked no later than the
# flop before, or else to the latest part, behind a lockup latch. A part's
# flops share its leaf net, so they go in the order of a short walk.
proc band_order {insts previous} {
    set parts {}
    foreach inst $insts {
        dict lappend parts [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    while {[dict size $parts]} {
        set best      {}
        set best_key  {}
        set latest    {}
        set latest_ff {}
        foreach leaf [lsort [dict keys $parts]] {
            set members [dict get $parts $leaf]
            set part_ff [tcl::mathfunc::max {*}[lmap inst $members {lindex [dict get $::arrival [$inst getName]] 1}]]
            if {$latest eq {} || $part_ff > $latest_ff} {
                set latest    $leaf
                set latest_ff $part_ff
            }
            set early 1
            foreach inst $members {
                if {[later $previous $inst]} {
                    set early 0
                    break
                }
            }
            if {!$early} continue
            set near [tcl::mathfunc::min {*}[lmap inst $members {distance_between $previous $inst}]]
            if {$best eq {} || $near < $best_key} {
                set best     $leaf
                set best_key $near
            }
        }
        if {$best eq {}} {
            set best $latest
        }
        set left [dict get $parts $best]
        dict unset parts $best
        while {[llength $left]} {
            set next 0
            set next_distance {}
            for {set i 0} {$i < [llength $left]} {incr i} {
                set distance [distance_between $previous [lindex $left $i]]
                if {$next_distance eq {} || $distance < $next_distance} {
                    set next $i
                    set next_distance $distance
                }
            }
            set previous [lindex $left $next]
            lappend ordered $previous
            set left [lreplace $left $next $next]
        }
    }
    return $ordered
}

# Bands of 10 to 35 um gave 160 to 94 latches and about 30 mm of links
# on the first tree of release 1.2, against 17 mm in placement order
set band_height [expr {30 * $dbu}]

proc half_order {insts upward previous} {
    global band_height block
    set core   [$block getCoreArea]
    set bands  {}
    set parts  {}
    foreach inst $insts {
        dict lappend parts [[[$inst findITerm CLK] getNet] getName] $inst
    }
    dict for {leaf members} $parts {
        set band [expr {int(([lindex [centroid_of $members] 1] - [$core yMin]) / $band_height)}]
        dict lappend bands $band {*}$members
    }
    set ordered {}
    foreach band [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        set part [band_order [dict get $bands $band] $previous]
        lappend ordered {*}$part
        set previous [lindex $part end]
    }
    return $ordered
}

set orders {}
set first  0
for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {[lindex $lengths $chain] - 2}]
    set insts [lrange $west_to_east $first [expr {$first + $share - 1}]]
    incr first $share
    set insts [lsort -command {apply {{a b} {
        expr {[lindex [flop_centre $a] 0] - [lindex [flop_centre $b] 0]}
    }}} $insts]
    set middle [expr {[llength $insts] / 2}]
    set west   [half_order [lrange $insts 0 [expr {$middle - 1}]] 1 [lindex $heads $chain]]
    set east   [half_order [lrange $insts $middle end] 0 [lindex $west end]]
    lappend orders [concat [list [lindex $heads $chain]] $west $east [list [lindex $tails $chain]]]
}

# ==============================================================================
# Links and lockup latches
# ==============================================================================

# A hop to a later clock gets a DLLx1 clocked from the launching flop's leaf
# and placed beside it. It is transparent while that leaf is low, so the bit
# is held for half a cycle. A spare flop launches no latch, because the white
# level ECO moves a spare's clock pin to a gate of its own, and its few hops
# are left to hold repair.
set latches   0
set link_hpwl 0
set hops      {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] disconnect
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
        set launch  [lindex $order [expr {$i - 1}]]
        set capture [lindex $order $i]
        set source  [[$launch findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_${chain}_$i"]
            [$launch findITerm QN] connect $source
        }
        set late  [later $launch $capture]
        set spare [string match */spare_sdfh* [$launch getName]]
        incr link_hpwl [distance_between $launch $capture]
        dict incr hops [expr {$late ? ($spare ? "later, from a spare" : "later") : "equal or earlier"}]

        if {$late && !$spare} {
            set name  scan_lockup_${chain}_$latches
            set latch [odb::dbInst_create $block $latch_master $name]
            set local [odb::dbNet_create $block ${name}_q]
            lassign [$launch getLocation] x y
            $latch setOrient [$launch getOrient]
            $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $local
            [$latch findITerm VDD] connect [$block findNet VDD]
            [$latch findITerm VSS] connect [$block findNet VSS]
            set source $local
            incr latches
        }
        [$capture findITerm SI] connect $source
    }
}

# Placement buffers and delay cells that fed the old links now drive nothing
set removed 0
set found   1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} continue
        if {[llength [$out getBTerms]]} continue
        if {[llength [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set found 1
    }
}

utl::info FLW 124 "restitched $chains chains of [join $lengths {, }] flops with $latches lockup latches"
dict for {kind count} $hops {
    utl::info FLW 125 "$count hops to a clock $kind"
}
utl::info FLW 126 [format "scan link length %.0f um, %.0f um by placement, %d link buffers removed" \
    [expr {double($link_hpwl) / $dbu}] [expr {double($old_hpwl) / $dbu}] $removed]
estimate_parasitics -placement
