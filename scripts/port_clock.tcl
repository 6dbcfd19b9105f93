# ==============================================================================
# port_clock.tcl    Clock tree and port register arrival report
# ==============================================================================

# Run in openroad once for each corner, after the clock tree is built.
# PORT_CLOCK_CORNER is ss or ff, PORT_CLOCK_DB names the database and
# PORT_CLOCK_SPEF its extracted parasitics, which a routed database must have.

proc finish {verdict message} {
    puts "PORT CLOCK $verdict $message"
    exit [expr {$verdict eq "FAIL"}]
}

proc require_number {value what} {
    if {![string is double -strict $value]} {
        finish FAIL "$what unreadable: '$value'"
    }
    return $value
}

# The database escapes brackets in names, the timer does not
proc timer_name {name} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ==============================================================================
# Inputs
# ==============================================================================

set corner ss
if {[info exists ::env(PORT_CLOCK_CORNER)]} {
    set corner [string tolower $::env(PORT_CLOCK_CORNER)]
}
if {$corner ni {ss ff}} {
    finish FAIL "unknown corner '$corner': ss or ff"
}
set tag [string toupper $corner]

set path $::env(DRE_BUILD)/final/dre.odb
if {[info exists ::env(PORT_CLOCK_DB)] && $::env(PORT_CLOCK_DB) ne ""} {
    set path $::env(PORT_CLOCK_DB)
}
if {![file readable $path]} {
    finish FAIL "$path is missing"
}

set spef ""
if {[info exists ::env(PORT_CLOCK_SPEF)]} {
    set spef $::env(PORT_CLOCK_SPEF)
}
if {$spef ne "" && (![file readable $spef] || [file size $spef] == 0)} {
    finish FAIL "$spef is missing or empty"
}

# One corner in the session, so that no arrival mixes the slow and fast views
set ::env(DRE_CORNERS) $corner
source $::env(DRE_ROOT)/flow/backend_setup.tcl

if {[catch {read_db $path} message]} {
    finish FAIL "$path can't be read: $message"
}
set block [ord::get_db_block]

# ==============================================================================
# Libraries of the corner
# ==============================================================================

set kit_libraries {}
foreach library [get_libs *] {
    set name [$library name]
    if {![string match asap7sc7p5t_* $name]} continue
    if {![string match *_${tag}_* $name]} {
        finish FAIL "$name is loaded in the $tag session"
    }
    lappend kit_libraries $name
}
if {![llength $kit_libraries]} {
    finish FAIL "no $tag library of the kit is loaded"
}

# ==============================================================================
# Clock tree
# ==============================================================================

# Without a tree, the clock port or its port buffer drives the registers
set clock_net [[$block findBTerm clk] getNet]
set root_nets [list $clock_net]
foreach iterm [$clock_net getITerms] {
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

# Walk from the port. Each clock pin keeps the buffers ahead of it, the
# nearest clock gate and the net it hangs on.
set sinks     {}
set gates     {}
set buffers   {}
set loads     {}
set net_sinks {}
set drivers   [list clk]
set visited   [dict create [$clock_net getName] 1]
set frontier  [list [list $clock_net 0 -]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net depth gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [timer_name [$inst getName]/[[$iterm getMTerm] getName]]

            if {[$master isBlock]} {
                dict set sinks $pin [list macro $depth $gate [$net getName]]
                dict incr net_sinks [$net getName]
                continue
            }

            if {[string match ICG* [$master getName]]} {
                dict set sinks $pin [list gate $depth $gate [$net getName]]
                dict incr net_sinks [$net getName]
                dict set gates [timer_name [$inst getName]] [$master getName]
                set output [$inst findITerm GCLK]
                set down   [$output getNet]
                if {$down ne "NULL" && ![dict exists $visited [$down getName]]} {
                    dict set visited [$down getName] 1
                    lappend drivers [timer_name [$inst getName]/GCLK]
                    lappend next [list $down $depth [timer_name [$inst getName]]]
                }
                continue
            }

            if {[$master isSequential]} {
                dict set sinks $pin [list register $depth $gate [$net getName]]
                dict incr net_sinks [$net getName]
                continue
            }

            # Buffers and inverters. Cells whose output is left open are the
            # tree builder's dummy loads.
            set driven 0
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set down [$output getNet]
                set driven 1
                if {[dict exists $visited [$down getName]]} continue
                dict set visited [$down getName] 1
                lappend drivers [timer_name [$inst getName]/[[$output getMTerm] getName]]
                lappend next [list $down [expr {$depth + 1}] $gate]
            }
            # An inverting stage would make the rising-edge arrivals below
            # those of the wrong edge
            if {$driven && [string match *INV* [$master getName]]} {
                finish FAIL "inverter [timer_name [$inst getName]] drives part of the clock tree"
            }
            if {$driven} {
                dict incr buffers [$master getName]
            } else {
                dict incr loads [$master getName]
            }
        }
    }
    set frontier $next
}

set wired [expr {[$clock_net getWire] ne "NULL"}]
if {$wired && $spef eq ""} {
    finish FAIL "$path is routed, and PORT_CLOCK_SPEF names no parasitics for it"
}

# ==============================================================================
# Timing
# ==============================================================================

set ::clock_tree_built 1
read_sdc $root/constraints/dre_func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        finish FAIL "$spef can't be read: $message"
    }
    set parasitics "extracted ([file tail $spef])"

    # Every driver in the tree must be annotated, or its wire times as zero
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        finish FAIL "parasitic annotation report unreadable"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
        dict set unannotated [string trim $line] 1
    }
    set missing [lmap driver $drivers {
        expr {[dict exists $unannotated $driver] ? $driver : [continue]}
    }]
    if {[llength $missing]} {
        finish FAIL "[llength $missing] clock tree drivers have no parasitics in $spef, first [lindex $missing 0]"
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Insertion is midway between the early and late arrival of the active
# edge from that edge, as in the register mean. A scan lockup latch (DLLx)
# closes on the rising edge but opens on the falling one, which the mean
# counts.
proc insertion {pin} {
    set edge rise
    if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set edge fall
    }
    set early [require_number [get_property $pin arrival_min_$edge] "early arrival at [get_full_name $pin]"]
    set late  [require_number [get_property $pin arrival_max_$edge] "late arrival at [get_full_name $pin]"]
    set edge_time [expr {$edge eq "fall" ? [get_property [get_clocks clk] period] / 2.0 : 0.0}]
    return [expr {($early + $late) / 2.0 - $edge_time}]
}

set register_mean [require_number [mean_clock_arrival clk] "register mean arrival"]
if {$register_mean <= 0} {
    finish FAIL "register mean arrival is $register_mean: the clock is not propagated"
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
        finish FAIL "$name is not reached from the clk port"
    }

    # The timer counts the SRAM macros among its registers, the mean does not
    if {[lindex [dict get $sinks $name] 0] ne "register"} continue
    dict set arrivals $name [insertion $pin]
}
set walked [llength [lmap {pin sink} $sinks {
    expr {[lindex $sink 0] eq "register" ? 1 : [continue]}
}]]
if {$walked != [dict size $arrivals]} {
    finish FAIL "the tree reaches $walked register clock pins, the timer counts [dict size $arrivals]"
}

# The walk's own mean must agree with the one that the constraints use
set own_mean [mean [dict values $arrivals]]
if {abs($own_mean - $register_mean) > 0.05} {
    finish FAIL [format "register mean %.2f ps from the tree, %.2f ps from the constraints" $own_mean $register_mean]
}

set buffer_cell [get_cells [regsub {/[^/]+$} [lindex $drivers 1] ""]]
set buffer_library [[[get_lib_cells -of_objects $buffer_cell] liberty_library] name]

puts "Clock report at $tag, [file tail $path], parasitics $parasitics, times in ps"
puts "Kit cells from [llength $kit_libraries] $tag libraries ([get_full_name $buffer_cell] from $buffer_library)"

# ==============================================================================
# Port registers
# ==============================================================================

# The first register after each input and the last before each output,
# scan chain ends included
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

set rows {}
dict for {pin names} $ports {
    if {![dict exists $sinks $pin]} {
        finish FAIL "port register $pin is not reached from the clk port"
    }
    set arrival [insertion [get_pins $pin]]
    set gate [lindex [dict get $sinks $pin] 2]
    lappend rows [list [expr {$arrival - $register_mean}] $arrival $gate $pin [join [lsort -unique $names] " "]]
}
set rows [lsort -real -index 0 $rows]

puts ""
puts "Port registers against the mean arrival of all registers"
puts ""
puts [format "%8s %9s  %-50s %-56s %s" offset insertion "clock gate" "clock pin" ports]
foreach row $rows {
    lassign $row offset arrival gate pin names
    puts [format "%+8.1f %9.1f  %-50s %-56s %s" $offset $arrival $gate $pin $names]
}
set offsets [lmap row $rows {lindex $row 0}]
puts ""
puts [format "%-32s %9.1f" "mean arrival, all registers" $register_mean]
puts [format "%-32s %9d" "port registers" [llength $rows]]
puts [format "%-32s %+9.1f to %+.1f" "offset from the mean" [lindex $offsets 0] [lindex $offsets end]]

# ==============================================================================
# Gated branches
# ==============================================================================

set branches {}
dict for {pin sink} $sinks {
    lassign $sink kind depth gate
    if {$kind ne "register"} continue
    dict lappend branches $gate [dict get $arrivals $pin]
}
if {![dict exists $branches -]} {
    finish FAIL "no register hangs on the ungated tree"
}

proc branch_row {label times reference} {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set insertion [mean $times]
    return [format "%-50s %9d %9.1f %+8.1f %8.1f %8.1f %8.1f" $label [llength $times] $insertion \
        [expr {$insertion - $reference}] [expr {$high - $low}] $low $high]
}

set ungated_mean [mean [dict get $branches -]]
set ordered {}
dict for {gate times} $branches {
    if {$gate eq "-"} continue
    lappend ordered [list [mean $times] $gate $times]
}
set ordered [lsort -real -index 0 $ordered]
set idle [expr {[dict size $gates] - [llength $ordered]}]

puts ""
puts "Insertion and skew of each gated branch against the ungated tree"
puts ""
puts [format "%-50s %9s %9s %8s %8s %8s %8s" branch registers insertion offset skew earliest latest]
puts [branch_row "ungated tree" [dict get $branches -] $ungated_mean]
foreach entry $ordered {
    lassign $entry insertion gate times
    puts [branch_row $gate $times $ungated_mean]
}
set branch_means [lmap entry $ordered {lindex $entry 0}]
set all_times [dict values $arrivals]
puts ""
puts [format "%-32s %9.1f" "skew, all registers" \
    [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
puts [format "%-32s %9.1f to %.1f" "insertion, gated branches" [lindex $branch_means 0] [lindex $branch_means end]]
puts [format "%-32s %9d" "clock gates" [dict size $gates]]
puts [format "%-32s %9d" "gates with no register" $idle]

# ==============================================================================
# Structure
# ==============================================================================

set levels {}
dict for {pin sink} $sinks {
    lassign $sink kind depth gate
    if {$kind ne "register"} continue
    dict incr levels [list $depth [expr {$gate eq "-" ? "ungated" : "gated"}]]
}
set depths [lsort -integer -unique [lmap key [dict keys $levels] {lindex $key 0}]]

puts ""
puts "Registers by the number of buffers between the clk port and their clock pin (gates not counted)"
puts ""
puts [format "%8s %9s %9s" buffers ungated gated]
foreach depth $depths {
    set free  [expr {[dict exists $levels [list $depth ungated]] ? [dict get $levels [list $depth ungated]] : 0}]
    set gated [expr {[dict exists $levels [list $depth gated]] ? [dict get $levels [list $depth gated]] : 0}]
    puts [format "%8d %9d %9d" $depth $free $gated]
}
puts ""
puts [format "%-32s %9d to %d" "buffers on a path" [lindex $depths 0] [lindex $depths end]]

puts ""
puts "Clock tree cells by master"
puts ""
puts [format "%-28s %-12s %7s" master role count]
foreach {master count} [lsort -stride 2 -index 0 $buffers] {
    puts [format "%-28s %-12s %7d" $master buffer $count]
}
foreach {master count} [lsort -stride 2 -index 0 $loads] {
    puts [format "%-28s %-12s %7d" $master "dummy load" $count]
}
set gate_masters {}
dict for {gate master} $gates {
    dict incr gate_masters $master
}
foreach {master count} [lsort -stride 2 -index 0 $gate_masters] {
    puts [format "%-28s %-12s %7d" $master "clock gate" $count]
}

# Leaf nets drive at least one register or macro; gate clock pins on them
# count as sinks too
set leaf_counts {}
dict for {net count} $net_sinks {
    set leaf 0
    foreach iterm [[$block findNet $net] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        lappend leaf_counts $count
    }
}

puts ""
puts "Sinks per leaf net"
puts ""
puts [format "%9s %8s %8s %8s" nets least mean most]
puts [format "%9d %8d %8.1f %8d" [llength $leaf_counts] [tcl::mathfunc::min {*}$leaf_counts] \
    [mean $leaf_counts] [tcl::mathfunc::max {*}$leaf_counts]]

# SRAM clock pins, which the tree feeds ahead of the registers
set macro_offsets {}
dict for {pin sink} $sinks {
    if {[lindex $sink 0] ne "macro"} continue
    lappend macro_offsets [expr {[insertion [get_pins $pin]] - $register_mean}]
}
if {![llength $macro_offsets]} {
    finish FAIL "the tree reaches no SRAM clock pin"
}
set macro_offsets [lsort -real $macro_offsets]

puts ""
puts "SRAM clock pins against the mean arrival of all registers"
puts ""
puts [format "%9s %8s %8s %8s" pins earliest mean latest]
puts [format "%9d %+8.1f %+8.1f %+8.1f" [llength $macro_offsets] [lindex $macro_offsets 0] \
    [mean $macro_offsets] [lindex $macro_offsets end]]

set worst {}
dict for {pin sink} $sinks {
    set kind [lindex $sink 0]
    set slew [require_number [get_property [get_pins $pin] slew_max] "clock slew at $pin"]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $pin]
    }
}

puts ""
puts "Largest clock pin slew at $tag"
puts ""
puts [format "%-10s %8s  %s" sinks slew pin]
foreach kind {register gate macro} {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] slew pin
    puts [format "%-10s %8.1f  %s" $kind $slew $pin]
}

puts ""
finish DONE [format "%s %d port registers, offsets %+.1f to %+.1f ps" $tag [llength $rows] \
    [lindex $offsets 0] [lindex $offsets end]]
