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

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none \
    -repair_clock_nets

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/dre_flow.sdc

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

# Each macro hangs on the tree net whose driver is near it and whose arrival
# is closest to 100 ps ahead of the register mean. The early read leaves the
# read data time to reach its register, and the write side takes the hold
# margin of the macro inputs.
set register_mean [mean_clock_arrival clk ss]
set target        [expr {$register_mean - 100.0}]
set dbu           [$block getDbUnitsPerMicron]

set macros {}
foreach iterm $macro_pins {
    dict lappend macros [$iterm getInst] $iterm
}
dict for {macro iterms} $macros {
    set box  [$macro getBBox]
    set best {}
    foreach entry $tree_nets {
        lassign $entry net driver
        if {$driver eq {}} continue
        set name    [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set arrival [get_property [get_pins $name] arrival_max_rise]
        lassign [[$driver getInst] getLocation] x y
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {($dx + $dy) / double($dbu)}]
        set score [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$best eq {} || $score < [lindex $best 0]} {
            set best [list $score $net $arrival $distance]
        }
    }
    lassign $best score net arrival distance
    foreach iterm $iterms {
        $iterm connect $net
    }
    utl::info FLW 31 [format "%s on %s, arrival %.0f ps, %.0f um away" \
        [$macro getName] [$net getName] $arrival $distance]
}
utl::info FLW 32 [format "register mean arrival %.0f ps, macro target %.0f ps" $register_mean $target]

estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.rpt
report_corners "tree built"

# ==============================================================================
# Setup and hold repair
# ==============================================================================

# The HB delay cells are freed for hold alone. The fractional-drive rule
# keeps them out of every other repair.
repair_timing -setup -setup_margin 5 -repair_tns 100
report_corners "setup repaired"

unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
set_dont_use [get_lib_cells */HB*xp67*]
report_corners "hold repaired"

# ==============================================================================
# Legalization
# ==============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners "legalized"
report_clock_skew -setup >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.rpt

write_db $build/4_1_cts.odb
