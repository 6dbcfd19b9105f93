# ==============================================================================
# cell_count.tcl    Cells per RTL module from the synthesis statistics
# ==============================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh cell_count.tcl SYNTH_STAT"
    exit 2
}
set channel [open [lindex $argv 0] r]
set lines [split [read $channel] "\n"]
close $channel

# Yosys names each kept instance's module MODULE$PATH, so the part before
# the dollar sign is the RTL module.
set module ""
set cells {}
set areas {}
set copies {}
set flavours {L 0 R 0 SL 0}
foreach line $lines {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        if {$name eq "design hierarchy"} break
        set module [lindex [split $name $] 0]
        dict incr copies $module
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+([0-9.eE+]+)\s+cells$} $line -> count area]} {
        dict incr cells $module $count
        if {![dict exists $areas $module]} {
            dict set areas $module 0.0
        }
        dict set areas $module [expr {[dict get $areas $module] + $area}]
    } elseif {[regexp {^\s+(\d+)\s+[0-9.eE+]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
        dict incr flavours $flavour $count
    }
}
if {![dict size $cells]} {
    puts stderr "ERROR: no module statistics found"
    exit 1
}

set total 0
set total_area 0.0
puts [format "%-20s %6s %8s %10s" Module Copies Cells "Area um2"]
foreach module [lsort [dict keys $cells]] {
    puts [format "%-20s %6d %8d %10.1f" $module [dict get $copies $module] [dict get $cells $module] [dict get $areas $module]]
    incr total [dict get $cells $module]
    set total_area [expr {$total_area + [dict get $areas $module]}]
}
puts [format "%-20s %6s %8d %10.1f" Total "" $total $total_area]

set standard [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
puts ""
puts [format "LVT %d, RVT %d, SLVT %d (SLVT %.1f%% of standard cells)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / max($standard, 1)}]]
