# ==============================================================================
# metal_edit.tcl    Start of frame flag hooked up from spare cells
# ==============================================================================

# Starts from the white level ECO's final database and writes 7_0_edit.odb,
# in which only the nets whose pins changed have lost their wires. No cell is
# added, removed, resized or moved.
source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $::env(DRE_ROOT)/flow/eco_round.tcl

set started [clock seconds]
open_stage start/dre.odb 1 0
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock arrivals of the start database choose the flag flop
foreach corner $corners {
    read_spef -corner $corner $build/start/dre.spef
}
read_constraints

set start_pins  [eco_net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# ==============================================================================
# Queries
# ==============================================================================

proc only {what found} {
    if {[llength $found] != 1} {
        utl::error FLW 120 "$what: [llength $found] found where one is needed ([lrange $found 0 4])"
    }
    return [lindex $found 0]
}

proc inst_name {inst} {
    return [$inst getName]
}

# The flip-flop of an RTL register, whose name carries the synthesis suffix
# and escaped bus brackets
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        if {[string map {\\ {}} [lindex [split [$inst getName] \$] 0]] eq $name} {
            lappend found $inst
        }
    }
    return [only "register $name" $found]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 121 "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The clock gate that clocks a register, through the buffers of the tree
proc clock_gate_of {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend driver [$iterm getInst]
            }
        }
        set driver [only "driver of [$net getName]" $driver]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            utl::error FLW 122 "[$inst getName] is clocked through $master [$driver getName], not a clock gate"
        }
        set net [pin_net $driver A]
    }
    utl::error FLW 123 "no clock gate found above [$inst getName]"
}

# ==============================================================================
# Nets of the change
# ==============================================================================

# The flag loads with the geometry registers, so its select is the enable of
# their clock gate (reset or apply)
set geometry_valid [register u_parser/geometry_valid]
set geometry_gate  [clock_gate_of $geometry_valid]
foreach name {u_parser/input_rows[0] u_parser/input_rows[13]} {
    if {[clock_gate_of [register $name]] ne $geometry_gate} {
        utl::error FLW 124 "$name is not clocked by [$geometry_gate getName]"
    }
}
set enable [pin_net $geometry_gate ENA]

# Every flop has only QN, so the pending bits and the reset come inverted
set pending_valid_n [pin_net [register u_parser/pending_valid] QN]
set pending_frame_n [pin_net [register u_parser/pending_frame] QN]
set reset_n         [pin_net [register u_parser/reset] QN]

# The beat user bit takes the flag in the residual unit
set sum_user      [register u_residual/sum_user]
set sum_user_next [pin_net $sum_user D]

foreach {label net} [list enable $enable pending_valid_n $pending_valid_n pending_frame_n $pending_frame_n \
                         reset_n $reset_n sum_user_next $sum_user_next] {
    utl::info FLW 125 [format "%-16s %s, %d pins" $label [$net getName] [llength [$net getITerms]]]
}

# ==============================================================================
# Spare cells
# ==============================================================================

# A spare is free while every input but scan and clock is on its own tie net
proc free_spare {inst} {
    set tie "[$inst getName]_low"
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {SE SI CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $tie} {
            return 0
        }
    }
    return 1
}

# A spare flop whose output reaches a scan_out port, directly or through its
# port buffer, is a port register and is never taken
proc drives_port {inst} {
    set net [pin_net $inst QN]
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
            set out [[$load findITerm Y] getNet]
            if {$out ne "NULL" && [llength [$out getBTerms]]} {
                return 1
            }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Free spares of one kind in one pool, nearest a point first. Ties go to the
# name, so the choice repeats.
set taken {}
proc spares {unit kind near} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^$unit/spare_${kind}_\\d+\$" [$inst getName]]} continue
        if {[lsearch -exact $::taken $inst] >= 0 || ![free_spare $inst]} continue
        if {$kind eq "sdfhx1" && [drives_port $inst]} continue
        lappend found [list [distance $near [centre $inst]] [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

proc take {unit kind near} {
    set found [spares $unit $kind $near]
    if {![llength $found]} {
        utl::error FLW 126 "no free $kind spare left in $unit"
    }
    set inst [lindex $found 0]
    lappend ::taken $inst
    return $inst
}

# The pool's flops lie about 90 um from its gates, so the flop's QN and D
# wires are long whichever is taken. Of the free flops within 10 um of the
# shortest reach to a free inverter, the one whose clock comes latest at SS
# is taken, because its D is reached late from the geometry gate's enable.
proc reach {inst kind} {
    set nearest [lindex [spares u_parser $kind [centre $inst]] 0]
    return [distance [centre $inst] [centre $nearest]]
}
set flops {}
foreach inst [spares u_parser sdfhx1 {0 0}] {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend flops [list [reach $inst invx2] $arrival $inst]
    utl::info FLW 134 [format "%-24s reach %6.1f um, clock %6.1f ps" [$inst getName] \
        [expr {double([reach $inst invx2]) / $dbu}] $arrival]
}
set shortest [lindex [lsort -integer -index 0 $flops] 0 0]
set flag {}
foreach entry [lsort -real -decreasing -index 1 $flops] {
    lassign $entry distance arrival inst
    if {$distance <= $shortest + 10 * $dbu} {
        set flag $inst
        break
    }
}
lappend taken $flag

# The inverter that drives D and the one that takes QN are the nearest the
# flop, and the rest of the gates are taken beside the mux
set next_inv  [take u_parser invx2   [centre $flag]]
set flag_out  [take u_parser invx2   [centre $flag]]
set near_mux  [centre $next_inv]
set hold_mux  [take u_parser ao22x1  $near_mux]
set near_mux  [centre $hold_mux]
set flag_inv  [take u_parser invx2   $near_mux]
set valid_nor [take u_parser nor2x1  $near_mux]
set load_nand [take u_parser nand2x1 $near_mux]

# The enable's inverse is the input of its driver where that is an inverter
set enable_driver [only "driver of [$enable getName]" [lmap iterm [$enable getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]]
if {[string match INV* [[$enable_driver getMaster] getName]]} {
    set enable_n [pin_net $enable_driver A]
    set enable_inv {}
} else {
    set enable_inv [take u_parser invx2 $near_mux]
}

# The AND into the beat user bit is taken beside that register
set near_user [centre $sum_user]
set user_nand [take u_residual nand2x1 $near_user]
set user_inv  [take u_residual invx2   $near_user]

# ==============================================================================
# Hook-up
# ==============================================================================

# Each pin leaves its tie net or old net for its new one. The spares are
# dont_touch, which the database refuses to connect.
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 127 "[$inst getName] has no pin $pin"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        utl::error FLW 128 "net $name exists already"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

set flag_n      [pin_net $flag QN]
set frame_start [new_net u_parser/frame_start]
set local_n     [new_net u_parser/frame_start_n]
set frame_valid [new_net u_parser/frame_start_valid]
set load_n      [new_net u_parser/frame_start_load_n]
set next_n      [new_net u_parser/frame_start_next_n]
set next        [new_net u_parser/frame_start_next]
set user_n      [new_net u_residual/sum_user_frame_n]
set user_next   [new_net u_residual/sum_user_frame]

if {$enable_inv ne {}} {
    set enable_n [new_net u_parser/frame_start_enable_n]
    hook $enable_inv A $enable
    hook $enable_inv Y $enable_n
}

# load_n = reset or not (pending_valid and pending_frame)
hook $valid_nor A $pending_valid_n
hook $valid_nor B $pending_frame_n
hook $valid_nor Y $frame_valid
hook $load_nand A $reset_n
hook $load_nand B $frame_valid
hook $load_nand Y $load_n

# next = enable ? load : flag, on the flag's own ungated leaf. The enable
# comes late, so the mux works on inverted inputs and an inverter drives the
# long D wire.
hook $hold_mux A1 $enable
hook $hold_mux A2 $load_n
hook $hold_mux B1 $enable_n
hook $hold_mux B2 $local_n
hook $hold_mux Y  $next_n
hook $next_inv A  $next_n
hook $next_inv Y  $next
hook $flag D $next

# QN can't drive a long net within the slew limit, so the QN wire goes to
# one inverter, which drives the long net to the residual unit and, through
# a second inverter, the mux
hook $flag_out A $flag_n
hook $flag_out Y $frame_start
hook $flag_inv A $frame_start
hook $flag_inv Y $local_n

# sum_user takes the first beat of row 0 and the flag
hook $user_nand A $sum_user_next
hook $user_nand B $frame_start
hook $user_nand Y $user_n
hook $user_inv  A $user_n
hook $user_inv  Y $user_next
hook $sum_user D $user_next

set handle [open $reports/metal_spares.txt w]
puts $handle [format "%-32s %-22s %9s %9s" spare master x y]
foreach inst $taken {
    lassign [$inst getLocation] x y
    puts $handle [format "%-32s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
utl::info FLW 129 "[llength $taken] spares taken: [lmap inst $taken {$inst getName}]"

# ==============================================================================
# Nets to route again
# ==============================================================================

# No cell may have moved or changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        utl::error FLW 130 "cell $name was added, moved or changed"
    }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
    utl::error FLW 131 "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}

# Every net whose pins changed loses its wire. A tie net left with its
# driver alone needs none.
set touched {}
dict for {name entry} [eco_net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $entry} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched [list $name [llength [$net getITerms]]]
}
set touched [lsort -index 0 $touched]

set handle [open $reports/metal_touched.txt w]
foreach entry $touched {
    puts $handle [format "%-48s %d pins" {*}$entry]
}
close $handle
utl::info FLW 132 "[llength $touched] touched nets"

global_route -end_incremental
write_db $build/7_0_edit.odb
utl::info FLW 133 "edit took [expr {[clock seconds] - $started}] s"
