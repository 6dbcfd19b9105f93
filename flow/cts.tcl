# ==============================================================================
# cts.tcl    Clock tree, SRAM clock taps, post-tree repair
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 3_4_place.odb 0

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ==============================================================================
# SRAM clock pins off the tree
# ==============================================================================

# The tree builder gives the macros a tree of their own, clocked well ahead of
# the registers. Their pins are taken off clk here and tapped from the
# register tree once it is built.
set clock_net   [[$block findBTerm clk] getNet]
set macro_pins  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
utl::info FLW 30 "[llength $macro_pins] macro clock pins taken off clk"

# ==============================================================================
# Tree
# ==============================================================================

# The tree builder puts the root buffer at every branching level and the
# cluster buffer at every leaf, so BUFx6f serves as both. A leaf of up to 20
# sinks within 40 um is derived in the specification's clocking section.
# Dummy loads are left out: in release 1.1 they were 684 inverters with
# open outputs, switching at the clock rate to even out leaf loads.
clock_tree_synthesis \
    -root_buf BUFx6f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# The clock is propagated from here on, but the constraints are read again
# only once the tree has its final buffers and hook-ups (below): the port
# budgets take their reference register when they are read, and a register
# at the mean of the bare tree is no longer at the mean of the sized one.
estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [get_clocks clk]

# ==============================================================================
# Leaf drive
# ==============================================================================

# The builder gives every leaf the same BUFx6f, and most leaves drive about
# 10 sinks (9 fF). A leaf of up to 16 fF takes a BUFx4, unless one of its
# pins then reads over 70 ps at SS (about 47 ps at TT). At placement this
# took a tenth off the clock power estimate at TT, and sign-off power from
# 48.37 to 48.05 mW (runs 18 and 19). Two trials went further and stopped at
# the tree stage: the inner stages of up to 16 fF downsized after the tree
# (run 20), and a tree built of BUFx4 alone with the stages over 16 fF or
# 70 ps taken back to BUFx6f (run 20c). Both left the sinks of one gated
# branch up to 30 ps apart, and hold repair stopped at -5.6 and -4.3 ps at
# FF on the m_axis_tready paths, whose setup it could not give away.
set leaf_small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_large [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set slow_scene [sta::find_scene ss]
set downsized  {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $leaf_large} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
            set leaf 0
            break
        }
    }
    if {!$leaf} continue
    if {[sta::Net_capacitance [get_nets [$net getName]] $slow_scene max] > 16e-15} continue
    $inst swapMaster $leaf_small
    lappend downsized $inst
}
estimate_parasitics -placement
set restored 0
foreach inst $downsized {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > 70.0} {
            $inst swapMaster $leaf_large
            incr restored
            break
        }
    }
}
estimate_parasitics -placement
utl::info FLW 37 "[expr {[llength $downsized] - $restored}] leaf buffers downsized to BUFx4, $restored kept BUFx6f for slew"

# ==============================================================================
# SRAM clock taps
# ==============================================================================

# Nets of the ungated tree, each with the pin that drives it
set tree_nets [list [list $clock_net {}]]
set frontier  [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [list [$output getNet] $output]
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}

# Each macro gets a buffer of its own beside its clock pins, hung on the
# tree net with a sink nearby whose arrival is closest to 100 ps ahead of the
# register mean less the buffer. The early read leaves the read data time to
# reach its register, and the write side takes the hold margin of the macro
# inputs. In run 11 the macro pins hung straight on register leaf nets, and
# the global routes to the pins on the far side of a macro gave a clock gate
# on one of those nets 362 ps of slew.
set register_mean [mean_clock_arrival clk ss]
set target        [expr {$register_mean - 100.0}]
set dbu           [$block getDbUnitsPerMicron]
set sram_buffer   [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_delay    18.0

set macros {}
foreach iterm $macro_pins {
    dict lappend macros [$iterm getInst] $iterm
}
set count 0
dict for {macro iterms} $macros {
    set pin_x {}
    set pin_y {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend pin_x $x
        lappend pin_y $y
    }
    set px  [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set by  [expr {int([tcl::mathop::+ {*}$pin_y] / [llength $pin_y])}]
    set box [$macro getBBox]
    if {$px - [$box xMin] < [$box xMax] - $px} {
        set bx [expr {[$box xMin] - 2 * $dbu}]
    } else {
        set bx [expr {[$box xMax] + 1 * $dbu}]
    }

    set best {}
    foreach entry $tree_nets {
        lassign $entry net driver
        if {$driver eq {}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
            if {$distance > 40} continue
            set name    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set arrival [get_property [get_pins $name] arrival_max_rise]
            set score   [expr {abs($arrival + $sram_delay - $target) + 0.5 * $distance}]
            if {$best eq {} || $score < [lindex $best 0]} {
                set best [list $score $net $arrival $distance]
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 33 "no tree net within 40 um of [$macro getName]"
    }
    lassign $best score net arrival distance

    set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$count]
    set local  [odb::dbNet_create $block sram_clk_$count]
    $local setSigType CLOCK
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm $iterms {
        $iterm connect $local
    }
    incr count
    utl::info FLW 31 [format "%s through %s on %s, sink arrival %.0f ps, %.0f um away" \
        [$macro getName] [$buffer getName] [$net getName] $arrival $distance]
}
utl::info FLW 32 [format "register mean arrival %.0f ps, macro target %.0f ps" $register_mean $target]

estimate_parasitics -placement

# ==============================================================================
# Port registers on the register mean
# ==============================================================================

# The tree builder balances the gated branches against the free ones
# coarsely, and put the east-edge registers 98 ps after the register mean,
# where the m_axis_tready paths can't meet setup at SS and hold at FF at
# once. Each register on a port path (or the clock gate ahead of it) is hung
# on a free tree net with a sink nearby, directly or through one new buffer,
# whichever brings it nearest the mean at both corners.
set port_pins {}
foreach port [get_ports {s_axis_* m_axis_* rst_n scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat]
    } else {
        lappend port_pins {*}[get_fanin -to $port -startpoints_only -flat]
    }
}

proc clock_times {pin} {
    sta::worst_slack_cmd max
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set free_nets {}
foreach entry $tree_nets {
    if {[lindex $entry 1] ne {}} {
        dict set free_nets [[lindex $entry 0] getName] [lindex $entry 1]
    }
}
set means {}
foreach corner $corners {
    dict set means $corner [expr {[mean_clock_arrival clk $corner] * 1e-12}]
}

# The pin to move for each register: its own clock pin on the free tree, or
# the clock pin of the gate ahead of it
set units {}
foreach pin $port_pins {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set unit [$inst findITerm CLK]
    if {$unit eq "NULL"} continue
    set net [$unit getNet]
    while {![dict exists $free_nets [$net getName]] && $net ne $clock_net} {
        set source [[$net getFirstOutput] getInst]
        set unit [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
        set net [$unit getNet]
    }
    dict set units $unit [$inst getName]
}

# A new buffer adds about this much at each corner, from the tree's own
# lightly loaded BUFx4 stages
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay  {ss 22e-12 ff 12e-12}
set reach         [expr {30 * $dbu}]

# The clock pin moves onto net, directly or through a new buffer at the
# pin, which is returned
proc hang_clock_pin {unit net buffered name} {
    set block [ord::get_db_block]
    $unit disconnect
    if {!$buffered} {
        $unit connect $net
        return {}
    }
    lassign [[$unit getInst] getLocation] x y
    set inst  [odb::dbInst_create $block $::buffer_master $name]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $local
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $unit connect $local
    return $inst
}

proc unhang_clock_pin {unit buffer} {
    $unit disconnect
    if {$buffer ne {}} {
        odb::dbNet_destroy [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
    }
}

set moved  0
set trials 0
dict for {unit register} $units {
    set reg_time  [clock_times [get_pins $register/CLK]]
    set unit_time [clock_times [iterm_pin $unit]]
    set offset 0.0
    foreach corner $corners {
        set offset [expr {max($offset, abs([dict get $reg_time $corner] - [dict get $means $corner]))}]
    }
    if {$offset < 20e-12} continue

    lassign [[$unit getInst] getLocation] ux uy
    set candidates {}
    dict for {name driver} $free_nets {
        set net [$block findNet $name]
        set nearest {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || $iterm eq $unit} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $ux) + abs($y - $uy)}]
            if {$distance <= $reach && ($nearest eq {} || $distance < [lindex $nearest 0])} {
                set nearest [list $distance $iterm]
            }
        }
        if {$nearest eq {}} continue

        # The arrival at the nearest sink counts the net's own wire
        set net_time [clock_times [iterm_pin [lindex $nearest 1]]]
        foreach buffered {0 1} {
            if {$net eq [$unit getNet] && !$buffered} continue
            set miss 0.0
            foreach corner $corners {
                set down [expr {[dict get $reg_time $corner] - [dict get $unit_time $corner]}]
                set added [expr {$buffered ? [dict get $buffer_delay $corner] : 0.0}]
                set arrival [expr {[dict get $net_time $corner] + $added + $down}]
                set miss [expr {max($miss, abs($arrival - [dict get $means $corner]))}]
            }
            if {$miss < $offset} {
                lappend candidates [list $miss $net $buffered]
            }
        }
    }

    # A new pin lengthens the net that it joins, and in run 11 three
    # registers hung on one net came out 60 ps later than predicted. Each
    # move is therefore measured, and the best of the three best predictions
    # is kept. Registers hung straight on the far end of a BUFx6f trunk net
    # read up to 130 ps of clock slew at TT, so a move that takes the moved
    # pin or its new buffer over 75 ps at SS is refused.
    set original [$unit getNet]
    set kept     [list $offset $original {} 0.0]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
        lassign $candidate miss net buffered
        set buffer [hang_clock_pin $unit $net $buffered port_clkbuf_[incr trials]]
        estimate_parasitics -placement
        set reg_time [clock_times [get_pins $register/CLK]]
        set measured 0.0
        foreach corner $corners {
            set measured [expr {max($measured, abs([dict get $reg_time $corner] - [dict get $means $corner]))}]
        }
        set slew [get_property [iterm_pin $unit] slew_max]
        if {$buffer ne {}} {
            set slew [expr {max($slew, [get_property [iterm_pin [$buffer findITerm A]] slew_max])}]
        }
        if {$measured < [lindex $kept 0] && $slew <= 75.0} {
            lassign $kept - - old_buffer
            if {$old_buffer ne {}} {
                odb::dbNet_destroy [[$old_buffer findITerm Y] getNet]
                odb::dbInst_destroy $old_buffer
            }
            set kept [list $measured $net $buffer $miss]
            if {$measured < 15e-12} break
        } else {
            unhang_clock_pin $unit $buffer
            set old [lindex $kept 2]
            if {$old ne {}} {
                $unit disconnect
                $unit connect [[$old findITerm Y] getNet]
            } else {
                $unit disconnect
                $unit connect [lindex $kept 1]
            }
        }
    }
    lassign $kept measured net buffer miss
    if {$net eq $original} continue

    incr moved
    utl::info FLW 34 [format "%s (%s) %.0f ps off the mean, %.0f ps predicted and %.0f ps measured on %s%s" \
        [[$unit getInst] getName] $register [expr {$offset * 1e12}] [expr {$miss * 1e12}] \
        [expr {$measured * 1e12}] [$net getName] [expr {$buffer ne {} ? " through a new buffer" : ""}]]
}
utl::info FLW 35 "$moved of [dict size $units] port register clock pins moved"

estimate_parasitics -placement
dict for {unit register} $units {
    set reg_time [clock_times [get_pins $register/CLK]]
    set offsets {}
    foreach corner $corners {
        lappend offsets $corner [format %.0f [expr {([dict get $reg_time $corner] - [dict get $means $corner]) * 1e12}]]
    }
    utl::info FLW 36 "$register offset from the mean (ps): $offsets"
}
# The tree now has its final buffers, so the port budgets choose their
# reference register on it. The first read, before the tree, named no
# reference pin, so this second read deletes none.
read_sdc $root/constraints/dre_flow.sdc
report_clock_skew -setup > $reports/cts_skew.rpt
report_corners "tree built"

# ==============================================================================
# Scan chains in tree order
# ==============================================================================

source $root/flow/scan_order.tcl
report_corners "chains restitched"

# ==============================================================================
# Setup and hold repair
# ==============================================================================

# The two smaller HB delay cells are freed for hold alone. The fractional-drive
# rule keeps them out of every other repair. HB4 stays out: one on the output
# of a requantization register, shared by a setup-critical branch, cost that
# branch 167 ps at SS in the first trial, and the smaller cells fix the same
# hold misses in finer steps.
proc repair_hold {margin} {
    unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
    repair_timing -hold -hold_margin $margin -max_buffer_percent 25
    set_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
}

repair_timing -setup -setup_margin 5 -repair_tns 100
report_corners "setup repaired"

repair_hold 15
report_corners "hold repaired"

# Legalizing the hold buffers moves cells; a second round repairs what that
# cost, keeping the hold buffers in place
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_hold 10
report_corners "second round"

# ==============================================================================
# Slew, capacitance and fanout
# ==============================================================================

# Hold cells and legalization leave long nets behind weak drivers (HB2 on a
# long wire, a placement buffer on 57 loads); 79 pins broke 320 ps at SS
# in run 9 with no repair after the tree. The clock nets are left alone.
repair_design -slew_margin 20 -cap_margin 20
report_corners "slew repaired"

# ==============================================================================
# Legalization
# ==============================================================================

# optimize_mirroring is left out here. It sorts nets of equal HPWL in
# pointer order, so the orientations of a few hold cells changed from one
# rebuild to the next, and global routing's legalization undoes most of its
# gain.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "legalized"
report_clock_skew -setup >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.rpt

write_db $build/4_1_cts.odb
