# ==============================================================================
# place_report.tcl    Placed timing, cell mix, congestion and picture
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 3_4_place.odb

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# ==============================================================================
# Timing at the slow corner
# ==============================================================================

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# The hierarchy that a path crosses, from its pins' instance names
proc path_modules {path} {
    set modules {}
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[string first / $pin] < 0} continue
        set module [file dirname [file dirname [string map {\\ {}} $pin]]]
        if {$module eq "."} {
            set module top
        }
        if {[lindex $modules end] ne $module} {
            lappend modules $module
        }
    }
    return $modules
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-12s %s" "WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
puts $summary [format "%-12s %s" "TNS (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
puts $summary ""

puts $summary [format "%8s %6s  %s" "Slack" "Levels" "Start -> end, modules crossed"]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start  [get_full_name [get_property $path startpoint]]
    set end    [get_full_name [get_property $path endpoint]]
    set levels -1
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr levels
        }
    }
    puts $summary [format "%8.1f %6d  %s -> %s" [get_property $path slack] $levels $start $end]
    puts $summary [format "%16s %s" "" [join [path_modules $path] " > "]]
}
puts $summary ""

# ==============================================================================
# Cells
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts {cells 0 SLVT 0 LVT 0 RVT 0 SDFH 0 DFF 0}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts SLVT }
    if {[string match *_L $name]}  { dict incr counts LVT }
    if {[string match *_R $name]}  { dict incr counts RVT }
    if {[string match SDFH* $name]} { dict incr counts SDFH }
    if {[string match DFF* $name]}  { dict incr counts DFF }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary [format "%-24s %d" "Cells" [dict get $counts cells]]
puts $summary [format "%-24s %.1f" "Cell area (um2)" $cell_area]
puts $summary [format "%-24s %.1f%%" "SLVT share" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $summary [format "%-24s %d / %d / %d" "LVT / RVT / SLVT" [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT]]
puts $summary [format "%-24s %d / %d" "SDFH / other flops" [dict get $counts SDFH] [dict get $counts DFF]]
puts $summary [format "%-24s %.1f" "Core area (um2)" $core_area]
close $summary

# ==============================================================================
# Congestion
# ==============================================================================

# Global route only for its congestion map. This database is not saved.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# ==============================================================================
# Picture
# ==============================================================================

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/place.png
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $build/place_congestion.png
