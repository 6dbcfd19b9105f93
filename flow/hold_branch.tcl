# ==============================================================================
# hold_branch.tcl    Hold delay on the fast branch of a path
# ==============================================================================

# The routed repair buffers a hold path at the net nearest its start. Where a
# port fans out into a fast and a slow branch that meet again at one gate,
# that net is shared with the slow branch, which sets setup, and the repair
# gives up (run 27: u_stream_out/out_data hold -13.9 ps at FF from
# m_axis_tready, whose net keeps 6.9 ps of setup at SS). Each endpoint still
# short of hold here gets delay cells in front of the input pin of its hold
# path nearest the endpoint that has the setup slack to take them, so only
# that pin's branch is slowed.
if {![info exists ::env(DRE_CORNERS)]} {
    set ::env(DRE_CORNERS) {ss tt ff}
}
source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $root/flow/eco_round.tcl

set input  5_4_eco.odb
set output 5_4_hold.odb

eco_open $input
set block [ord::get_db_block]
eco_parasitics $build/[file rootname $input].spef
eco_summary "input"

# ==============================================================================
# Branch pins
# ==============================================================================

# Hold is met with this margin in ps at every corner. A delay cell takes
# about delay_ff at FF and delay_ss at SS, and a pin takes cells only while
# its setup slack at SS keeps setup_margin. The kit's hold buffers are
# slow at SS for what they give at FF (HB4xp67: 85 ps at SS for 15 ps at
# FF), so plain BUFx2 cells are chained instead.
set hold_margin  5.0
set setup_margin 20.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_ff     7.0
set delay_ss     16.0

# A path object lasts only until the next search, so each path's input pins
# are taken as it is found
set needs [dict create]
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 200 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set need [expr {$hold_margin - [get_property $path slack]}]
        if {[dict exists $needs $endpoint] && [lindex [dict get $needs $endpoint] 0] >= $need} continue
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
                lappend pins [get_full_name $pin]
            }
        }
        dict set needs $endpoint [list $need $pins]
    }
}
utl::info FLW 160 "[dict size $needs] endpoints short of $hold_margin ps of hold"

proc setup_slack_through {pin} {
    set paths [find_timing_paths -path_delay max -corner ss -through $pin]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# The input pins of the hold path from the endpoint back to its start, and
# the first that can take the cells
set plans {}
dict for {endpoint entry} $needs {
    lassign $entry need names
    set cells [expr {int(ceil($need / $delay_ff))}]
    set chosen {}
    foreach name [lreverse $names] {
        set pin  [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential]} continue
        if {[setup_slack_through $pin] - $cells * $delay_ss >= $setup_margin} {
            set chosen $pin
            break
        }
    }
    if {$chosen eq {}} {
        utl::error FLW 161 [format "%s: no pin on its hold path takes %d delay cells (%.1f ps short)" $endpoint $cells $need]
    }
    lappend plans [list [get_full_name $chosen] $cells $endpoint $need]
}

# ==============================================================================
# Delay cells
# ==============================================================================

# A chain of delay cells feeds the chosen pin alone, placed at its cell and
# legalized with nothing else moving. Two endpoints whose hold paths choose
# the same pin share its chain, at the larger count.
set chains [dict create]
foreach plan $plans {
    lassign $plan pin cells endpoint need
    if {![dict exists $chains $pin] || [dict get $chains $pin] < $cells} {
        dict set chains $pin $cells
    }
    utl::info FLW 162 [format "%s %.1f ps short: %d cells before %s" $endpoint $need $cells $pin]
}

set index 0
dict for {name cells} $chains {
    set pin   [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    set source $net
    for {set cell 0} {$cell < $cells} {incr cell} {
        while {[$block findInst hold_branch_$index] ne "NULL" || [$block findNet hold_branch_net_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $delay_master hold_branch_$index]
        set next [odb::dbNet_create $block hold_branch_net_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $next
        set source $next
        incr index
    }
    $iterm connect $source
}
utl::info FLW 163 "[dict size $chains] pins delayed by [tcl::mathop::+ 0 {*}[dict values $chains]] cells"

eco_legalize
eco_close

# ==============================================================================
# Route and check
# ==============================================================================

eco_route hold
write_db $build/$output
eco_report [file rootname $output]

# Every endpoint that was short must now meet hold at every corner, and
# setup must still hold
foreach plan $plans {
    lassign $plan pin cells endpoint
    foreach corner $corners {
        set paths [find_timing_paths -path_delay min -corner $corner -to [get_pins $endpoint]]
        set slack [get_property [lindex $paths 0] slack]
        utl::info FLW 164 [format "%s hold at %s %.1f ps" $endpoint $corner $slack]
        if {$slack < 0} {
            utl::error FLW 165 [format "%s still misses hold at %s by %.1f ps" $endpoint $corner [expr {-$slack}]]
        }
    }
}
if {[sta::worst_slack_cmd max] < 0} {
    utl::error FLW 166 [format "setup misses by %.1f ps after the delay cells" [expr {-[sta::time_sta_ui [sta::worst_slack_cmd max]]}]]
}
