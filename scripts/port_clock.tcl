# ==============================================================================
# port_clock.tcl    Clock insertion and skew at the port registers
# ==============================================================================

# Run in openroad after the clock tree is built. PORT_CLOCK_DB names the
# database and PORT_CLOCK_SPEF, where given, its extracted parasitics.

source $::env(DRE_ROOT)/flow/setup.tcl

proc finish {verdict message} {
    puts "PORT CLOCK $verdict $message"
    exit [expr {$verdict eq "FAIL"}]
}

set path $build/final/dre.odb
if {[info exists ::env(PORT_CLOCK_DB)]} {
    set path $::env(PORT_CLOCK_DB)
}
if {![file readable $path]} {
    finish FAIL "$path is missing"
}
if {[catch {read_db $path} message]} {
    finish FAIL "$path can't be read: $message"
}
set block [ord::get_db_block]

# ==============================================================================
# Clock tree
# ==============================================================================

# Without a tree, the clock port or its port buffer drives the registers
set root_nets [list [[$block findBTerm clk] getNet]]
foreach iterm [[lindex $root_nets 0] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend root_nets [$output getNet]
            }
        }
    }
}
set direct 0
foreach net $root_nets {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            incr direct
        }
    }
}
if {$direct} {
    finish FAIL "no clock tree in $path: $direct clock pins hang on the clk port"
}

# ==============================================================================
# Timing at the slow corner
# ==============================================================================

set ::clock_tree_built 1
read_sdc $root/constraints/dre_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(PORT_CLOCK_SPEF)] && $::env(PORT_CLOCK_SPEF) ne ""} {
    if {![file readable $::env(PORT_CLOCK_SPEF)]} {
        finish FAIL "$::env(PORT_CLOCK_SPEF) is missing"
    }
    read_spef $::env(PORT_CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(PORT_CLOCK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ==============================================================================
# Port registers
# ==============================================================================

# The first register after each input and the last before each output.
# Clock gates have no register clock pin and are left out, as they are from
# the mean arrival.
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || [[$block findBTerm $name] getSigType] in {POWER GROUND}} continue

    # get_fanin crashes on a supply port, so only signal ports are traced
    if {$direction eq "input"} {
        set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
        set clock_pins [get_pins -quiet -of_objects $cells -filter "is_register_clock==1"]
    } elseif {$direction eq "output"} {
        set clock_pins [get_pins -quiet [get_fanin -to $port -flat -startpoints_only] -filter "is_register_clock==1"]
    } else {
        continue
    }
    foreach pin $clock_pins {
        dict lappend ports [get_full_name $pin] [regsub {\[\d+\]$} $name {[*]}]
    }
}
if {![dict size $ports]} {
    finish FAIL "no register found behind the ports"
}

set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
    finish FAIL "mean clock arrival unreadable: '$mean'"
}

# ==============================================================================
# Table
# ==============================================================================

# Insertion is midway between the early and late arrival of the rising
# edge, as the mean is
set rows {}
dict for {pin names} $ports {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late  [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        finish FAIL "no clock arrival at $pin: '$early' '$late'"
    }
    set insertion [expr {($early + $late) / 2.0}]
    lappend rows [list [expr {$insertion - $mean}] $insertion $early $late $pin [join [lsort -unique $names] " "]]
}
set rows [lsort -real -index 0 $rows]

puts "Clock arrival at the port registers, slow corner, parasitics $parasitics, in ps"
puts [format "%9s %9s %9s %9s  %-50s %s" offset insertion early late "clock pin" ports]
foreach row $rows {
    lassign $row offset insertion early late pin names
    puts [format "%9.1f %9.1f %9.1f %9.1f  %-50s %s" $offset $insertion $early $late $pin $names]
}

set offsets [lmap row $rows {lindex $row 0}]
set insertions [lmap row $rows {lindex $row 1}]
puts ""
puts [format "%-28s %9.1f" "mean arrival, all registers" $mean]
puts [format "%-28s %9.1f to %.1f" "insertion, port registers" [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions]]
puts [format "%-28s %9.1f to %.1f" "offset from the mean" [lindex $offsets 0] [lindex $offsets end]]
finish DONE "[llength $rows] port registers"
