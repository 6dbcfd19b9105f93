# ==============================================================================
# eco_white_level.tcl    White level clamp spliced into the routed database
#                        (edit stage: writes 6_0_edit.odb, unrouted where it changed)
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl
source $::env(DRE_ROOT)/flow/eco_round.tcl

set started [clock seconds]
eco_open start/dre.odb
eco_parasitics $build/start/dre.spef

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set units  {u_parser u_residual}

# ==============================================================================
# Synthesized netlist
# ==============================================================================

# Only the modules on the way to the change are parsed. Every cell keeps its
# pins as lists of bit names, most significant first.
set handle [open $build/dre/1_synth.v]
set netlist_lines [split [read $handle] "\n"]
close $handle
set netlist_spans {}
set start {}
for {set i 0} {$i < [llength $netlist_lines]} {incr i} {
    set line [lindex $netlist_lines $i]
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
        set start $i
    } elseif {[string match endmodule* $line]} {
        dict set netlist_spans $name [list $start $i]
    }
}
set netlist_modules {}

proc expression_bits {module text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $text 1 end-1] ,] {
            lappend bits {*}[expression_bits $module $part]
        }
        return $bits
    }
    if {[string index $text 0] eq "\\"} {
        return [list [string range $text 1 end]]
    }
    if {[regexp {^(\d+)'([bh])([0-9a-fA-F]+)$} $text -> width base digits]} {
        set value [expr {$base eq "h" ? "0x$digits" : "0b$digits"}]
        set bits {}
        for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
            lappend bits "1'b[expr {($value >> $i) & 1}]"
        }
        return $bits
    }
    if {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $text -> name msb lsb]} {
        set range [list $msb $lsb]
    } elseif {[regexp {^([^\[]+)$} $text -> name] && [dict exists $module buses $name]} {
        set range [dict get $module buses $name]
    } else {
        return [list $text]
    }
    lassign $range msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Port directions alone, from the declarations ahead of the first cell
proc netlist_ports {name} {
    global netlist_spans netlist_lines
    lassign [dict get $netlist_spans $name] first last
    set ports {}
    for {set i [expr {$first + 1}]} {$i < $last} {incr i} {
        set line [lindex $netlist_lines $i]
        if {[regexp {^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\\?(\S+?)\s*;} $line -> kind port]} {
            dict set ports $port $kind
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line]} {
            break
        }
    }
    return $ports
}

proc netlist_module {name} {
    global netlist_modules netlist_spans netlist_lines
    if {[dict exists $netlist_modules $name]} {
        return [dict get $netlist_modules $name]
    }
    if {![dict exists $netlist_spans $name]} {
        utl::error FLW 60 "module $name is not in the synthesized netlist"
    }
    lassign [dict get $netlist_spans $name] first last
    set module [dict create name $name ports {} buses {} cells {}]
    set cell {}
    foreach line [lrange $netlist_lines [expr {$first + 1}] [expr {$last - 1}]] {
        if {[regexp {^\s*\(\*} $line]} continue
        if {[regexp {^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;} $line -> kind msb lsb port]} {
            if {$msb ne {}} {
                dict set module buses $port [list $msb $lsb]
            }
            if {$kind ne "wire"} {
                dict set module ports $port $kind
            }
        } elseif {[regexp {^\s*assign\s} $line]} {
            utl::error FLW 61 "assign in $name is not handled: $line"
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> master instance]} {
            set cell [list [string trimleft $instance \\] [string trimleft $master \\] {}]
        } elseif {$cell ne {} && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin text]} {
            lset cell 2 [concat [lindex $cell 2] [list $pin $text]]
        } elseif {$cell ne {} && [regexp {^\s*\);} $line]} {
            lassign $cell instance master texts
            dict set module cells $instance [list $master $texts]
            set cell {}
        }
    }

    # Pin bits and the driver of every bit
    set drivers {}
    dict for {port kind} [dict get $module ports] {
        if {$kind eq "input"} {
            foreach bit [expression_bits $module $port] {
                dict set drivers $bit [list port $port]
            }
        }
    }
    set cells {}
    dict for {instance entry} [dict get $module cells] {
        lassign $entry master texts
        set pins {}
        foreach {pin text} $texts {
            dict set pins $pin [expression_bits $module $text]
        }
        dict set cells $instance [list $master $pins]
        set lib_master [[ord::get_db] findMaster $master]
        dict for {pin bits} $pins {
            if {$lib_master ne "NULL"} {
                set output [expr {[[$lib_master findMTerm $pin] getIoType] eq "OUTPUT"}]
            } else {
                set output [expr {[dict get [netlist_ports $master] $pin] eq "output"}]
            }
            if {$output} {
                foreach bit $bits {
                    dict set drivers $bit [list cell $instance $pin]
                }
            }
        }
    }
    dict set module cells $cells
    dict set module drivers $drivers
    dict set netlist_modules $name $module
    return $module
}

# Module of an instance path ("" is the top)
proc module_at {path} {
    set module [netlist_module dre]
    foreach instance [split $path /] {
        if {$instance eq {}} continue
        set module [netlist_module [lindex [dict get $module cells $instance] 0]]
    }
    return $module
}

# Bit of port_bit (a bit of one of the cell's pins) as the parent sees it
proc parent_bit {path port_bit} {
    set parent   [join [lrange [split $path /] 0 end-1] /]
    set instance [lindex [split $path /] end]
    set module   [module_at $path]
    regexp {^([^\[]+)} $port_bit -> port
    set bits  [expression_bits $module $port]
    set index [lsearch -exact $bits $port_bit]
    set pins  [lindex [dict get [module_at $parent] cells $instance] 1]
    return [list $parent [lindex [dict get $pins $port] $index]]
}

# ==============================================================================
# Database names
# ==============================================================================

proc db_escape {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Copied cells and their nets are named eco_NNN after the netlist's own
# numbers, so that they never meet a frozen name
proc db_name {path name} {
    if {[regexp {^_(\d+)_$} $name -> number]} {
        set name eco_$number
    }
    set name [db_escape $name]
    return [expr {$path eq {} ? $name : "$path/$name"}]
}

proc register_base {name} {
    return [lindex [split $name \$] 0]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

# Registers of the frozen database by name without the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [string first \$ [$inst getName]] > 0} {
        dict set registers [register_base [$inst getName]] $inst
    }
}

# Module of the database for an instance path. The timer finds a cell by
# walking the path through module instances, so a level that the patched
# RTL adds (u_white_clamp, u_white_gate) gets a module instance of its own,
# named as synthesis names them; without one, read_spef can't find the
# cells below it (STA-1648) and their nets lose their parasitics.
proc path_module {path} {
    set block  [ord::get_db_block]
    set module [$block getTopModule]
    set walked {}
    foreach part [split $path /] {
        if {$part eq {}} continue
        lappend walked $part
        set modinst [$module findModInst $part]
        if {$modinst eq "NULL"} {
            if {[llength $walked] == 1} {
                utl::error FLW 62 "no module instance $part in the database"
            }
            set name [dict get [module_at [join $walked /]] name]
            set modinst [odb::dbModInst_create $module [odb::dbModule_create $block $name] $part]
            utl::info FLW 95 "module instance [join $walked /] ($name) created"
        }
        set module [$modinst getMaster]
    }
    return $module
}

proc microns {location} {
    global dbu
    return [lmap value $location {format %.3f [expr {double($value) / $dbu}]}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The timer's net, found through one of its pins
proc sta_net {net} {
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        return [get_nets -of_objects [get_pins [iterm_name [lindex $iterms 0]]]]
    }
    return [get_nets -of_objects [get_ports [[lindex [$net getBTerms] 0] getName]]]
}

# Every pin that the script moves, with the net that it leaves
set touched_nets {}
proc attach {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched_nets [$net getName] 1
    }
}

# Nets and connections of every instance before the change
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set start_pins {}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    dict set start_pins [$inst getName] [list [[$inst getMaster] getName] [lsort -stride 2 $pins] [$inst getLocation]]
}

# ==============================================================================
# New and changed registers
# ==============================================================================

# New registers have no namesake in the frozen database. A register whose
# next state reads one of them or a new module instance is a changed one.
set new_registers {}
set changed_registers {}
foreach unit $units {
    set module [module_at $unit]
    set fresh {}
    dict for {instance entry} [dict get $module cells] {
        lassign $entry master pins
        set lib_master [$db findMaster $master]
        if {$lib_master ne "NULL" && [is_flop $lib_master]} {
            if {![dict exists $registers [db_name $unit [register_base $instance]]]} {
                dict lappend new_registers $unit $instance
                foreach bit [dict get $pins QN] {
                    dict set fresh $bit 1
                }
            }
        } elseif {$lib_master eq "NULL" && [regexp {^dre_white_clamp} $master]} {
            dict for {pin bits} $pins {
                if {[dict get [netlist_ports $master] $pin] eq "output"} {
                    foreach bit $bits {
                        dict set fresh $bit 1
                    }
                }
            }
        }
    }

    # Forward through the unit's gates to the registers
    set grown 1
    while {$grown} {
        set grown 0
        dict for {instance entry} [dict get $module cells] {
            lassign $entry master pins
            set lib_master [$db findMaster $master]
            if {$lib_master eq "NULL" || [is_flop $lib_master]} continue
            set reads 0
            dict for {pin bits} $pins {
                if {[[$lib_master findMTerm $pin] getIoType] ne "INPUT"} continue
                foreach bit $bits {
                    if {[dict exists $fresh $bit]} { set reads 1 }
                }
            }
            if {!$reads} continue
            dict for {pin bits} $pins {
                if {[[$lib_master findMTerm $pin] getIoType] eq "OUTPUT" && ![dict exists $fresh [lindex $bits 0]]} {
                    dict set fresh [lindex $bits 0] 1
                    set grown 1
                }
            }
        }
    }
    dict for {instance entry} [dict get $module cells] {
        lassign $entry master pins
        set lib_master [$db findMaster $master]
        if {$lib_master eq "NULL" || ![is_flop $lib_master]} continue
        set name [db_name $unit [register_base $instance]]
        if {[dict exists $registers $name] && [dict exists $fresh [lindex [dict get $pins D] 0]]} {
            lappend changed_registers [list $unit $instance]
        }
    }
}
dict for {unit names} $new_registers {
    utl::info FLW 63 "[llength $names] new registers in $unit: [lsort -dictionary [lmap name $names {register_base $name}]]"
}
utl::info FLW 64 "[llength $changed_registers] changed registers: [lsort -dictionary [lmap entry $changed_registers {register_base [lindex $entry 1]}]]"

# ==============================================================================
# Spare flip-flops
# ==============================================================================

# A spare whose output reaches a scan_out port, directly or through its port
# buffer, is a port register and is never taken
proc drives_port {inst} {
    set net [[$inst findITerm QN] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
            set out [[$load findITerm Y] getNet]
            if {$out ne "NULL" && [llength [$out getBTerms]]} { return 1 }
        }
    }
    return 0
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc distance {location inst} {
    lassign $location x y
    lassign [$inst getLocation] ix iy
    return [expr {abs($x - $ix) + abs($y - $iy)}]
}

# Spares are taken nearest the registers that they join: the other pending
# geometry fields in the parser, and the pixel register in the residual unit
set anchors {
    u_parser   {u_parser/pending_*}
    u_residual {u_residual/sum_pixel*}
}

set spare_of {}
set renamed  {}
dict for {unit names} $new_registers {
    set near {}
    dict for {name inst} $registers {
        if {[string match [dict get $anchors $unit] $name]} {
            lappend near $inst
        }
    }
    set anchor [centroid $near]

    set pool {}
    foreach inst [$block getInsts] {
        if {![regexp "^$unit/spare_sdfhx\\d+_\\d+\$" [$inst getName]]} continue
        if {[drives_port $inst]} {
            utl::info FLW 65 "[$inst getName] drives a scan_out port and is kept"
            continue
        }
        lappend pool [list [distance $anchor $inst] $inst]
    }
    if {[llength $pool] < [llength $names]} {
        utl::error FLW 66 "$unit has [llength $pool] spare flops for [llength $names] registers"
    }
    set pool [lsort -integer -index 0 $pool]

    # Bits in order onto spares sorted by row, so that a bus stays together
    set chosen [lmap entry [lrange $pool 0 [expr {[llength $names] - 1}]] {lindex $entry 1}]
    set chosen [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $chosen]
    foreach name [lsort -dictionary $names] spare $chosen {
        set old [$spare getName]
        set new [db_name $unit $name]
        $spare rename $new
        dict set spare_of [list $unit $name] $spare
        dict set registers [register_base $new] $spare
        dict set renamed $new $old
    }
}

# Renaming moves no pin, so the round's record of nets and cells is taken
# again: the renamed spares then stay locked and keep their scan wires
set ::eco_pins [eco_net_pins]
foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [[$inst getMaster] getName]
}

# ==============================================================================
# Logic cones
# ==============================================================================

# The net of a bit of the new netlist in the database. Registers and
# existing top-level signals are found by name, and every gate on the way
# to them is copied.
set realized {}
set added    {}

proc realize {path bit} {
    global realized block registers added
    set key [list $path $bit]
    if {[dict exists $realized $key]} {
        return [dict get $realized $key]
    }
    if {[string match "1'b*" $bit]} {
        utl::error FLW 67 "constant $bit in the cone at $path"
    }
    set module [module_at $path]
    if {![dict exists $module drivers $bit]} {
        utl::error FLW 68 "no driver of $bit in $path"
    }
    set driver [dict get $module drivers $bit]

    # Input port: the parent's net
    if {[lindex $driver 0] eq "port"} {
        if {$path eq {}} {
            utl::error FLW 69 "cone reaches the top-level input $bit"
        }
        lassign [parent_bit $path $bit] parent outer
        set net "NULL"
        if {$parent eq {} && ![regexp {^_\d+_$} $outer]} {
            set net [$block findNet [db_escape $outer]]
            if {$net ne "NULL" && [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
                utl::error FLW 70 "top-level net $outer has no driver"
            }
        }
        if {$net eq "NULL"} {
            set net [realize $parent $outer]
        }
        dict set realized $key $net
        return $net
    }

    lassign $driver - instance pin
    lassign [dict get $module cells $instance] master pins
    set lib_master [[ord::get_db] findMaster $master]

    # Output of a module instance
    if {$lib_master eq "NULL"} {
        set child [netlist_module $master]
        set index [lsearch -exact [dict get $pins $pin] $bit]
        set inner [lindex [expression_bits $child $pin] $index]
        set net [realize [string trimleft "$path/$instance" /] $inner]
        dict set realized $key $net
        return $net
    }

    # Register
    if {[is_flop $lib_master]} {
        set name [db_name $path [register_base $instance]]
        if {![dict exists $registers $name]} {
            utl::error FLW 71 "register $name is not in the database"
        }
        set net [[[dict get $registers $name] findITerm $pin] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 72 "register $name has no net on $pin"
        }
        dict set realized $key $net
        return $net
    }

    # Gate copied from the netlist
    set name [db_name $path $instance]
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 73 "instance $name exists already"
    }
    set inst [odb::dbInst_create $block $lib_master $name 0 [path_module $path]]
    lappend added $inst
    set inputs {}
    dict for {cell_pin bits} $pins {
        set iterm [$inst findITerm $cell_pin]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set net_name [db_name $path [lindex $bits 0]]
            if {[$block findNet $net_name] ne "NULL"} {
                utl::error FLW 74 "net $net_name exists already"
            }
            set out [odb::dbNet_create $block $net_name]
            attach $iterm $out
            dict set realized [list $path [lindex $bits 0]] $out
        } else {
            lappend inputs $iterm [lindex $bits 0]
        }
    }
    foreach {iterm in_bit} $inputs {
        attach $iterm [realize $path $in_bit]
    }
    return [dict get $realized $key]
}

# The clamp takes the value that the pixel register loads today, so its
# pixel inputs are the frozen D nets of that register
set clamp_pins [lindex [dict get [module_at u_residual] cells u_white_clamp] 1]
foreach bit [dict get $clamp_pins pixel] index [expression_bits [module_at u_residual/u_white_clamp] pixel] {
    regexp {\[(\d+)\]} $index -> number
    set flop [dict get $registers [db_escape "u_residual/sum_pixel\[$number\]"]]
    dict set realized [list u_residual $bit] [[$flop findITerm D] getNet]
}

# Next state of the new registers
dict for {unit names} $new_registers {
    set module [module_at $unit]
    foreach name $names {
        set spare [dict get $spare_of [list $unit $name]]
        set pins  [lindex [dict get $module cells $name] 1]
        attach [$spare findITerm D] [realize $unit [lindex [dict get $pins D] 0]]
    }
}

# Next state of the changed registers
foreach entry $changed_registers {
    lassign $entry unit name
    set flop [dict get $registers [db_name $unit [register_base $name]]]
    set pins [lindex [dict get [module_at $unit] cells $name] 1]
    attach [$flop findITerm D] [realize $unit [lindex [dict get $pins D] 0]]
}

# ==============================================================================
# Clocks
# ==============================================================================

# Clock arrival at a pin for each corner, in ps
proc clock_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    return [dict map {corner time} $times {expr {$time * 1e12}}]
}


proc clock_buffer {name net location} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name 0 \
        [path_module [join [lrange [split $name /] 0 end-1] /]]]
    set out  [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    attach [$inst findITerm A] $net
    attach [$inst findITerm Y] $out
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

set means {}
foreach corner $corners {
    dict set means $corner [mean_clock_arrival clk $corner]
}

# A new register on an existing gate gets a leaf buffer of its own on the
# gate's tree, at the level of the existing leaves
set clock_buffers {}
dict for {unit names} $new_registers {
    set module  [module_at $unit]
    set by_gate {}
    foreach name $names {
        set pins [lindex [dict get $module cells $name] 1]
        dict lappend by_gate [lindex [dict get $pins CLK] 0] $name
    }
    dict for {clock_bit group} $by_gate {
        set driver [dict get $module drivers $clock_bit]
        set gate   [lindex $driver 1]
        set icg    [$block findInst "$unit/$gate/u_icg"]
        if {$icg eq "NULL"} continue

        set net [[$icg findITerm GCLK] getNet]
        while {1} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set buffers [lmap iterm $loads {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [llength $buffers] == 1} {
                set next [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
                set below [lmap iterm [$next getITerms] {expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
                if {[llength $below]} {
                    set net $next
                    continue
                }
            }
            break
        }
        set flops [lmap name $group {dict get $spare_of [list $unit $name]}]
        set buffer [clock_buffer "$unit/[lindex [split [register_base [lindex $group 0]] \[] 0]_clock_buffer" $net [centroid $flops]]
        lappend clock_buffers $buffer
        foreach flop $flops {
            attach [$flop findITerm CLK] [[$buffer findITerm Y] getNet]
        }
        utl::info FLW 75 "[llength $flops] registers on [[[$buffer findITerm Y] getNet] getName] under [$net getName]"
    }
}

# The new gate is the spare clock gate nearest its registers, sized up for
# ten loads and moved among them. Its test enable is the scan enable of
# its registers, so that shift passes through it.
set gate_pins [lindex [dict get [module_at u_residual] cells u_white_gate] 1]
set white_flops [lmap name [dict get $new_registers u_residual] {dict get $spare_of [list u_residual $name]}]
set white_centre [centroid $white_flops]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_residual/spare_icgx\d+_\d+$} [$inst getName]]} {
        lappend gates [list [distance $white_centre $inst] $inst]
    }
}
set gate [lindex [lsort -integer -index 0 $gates] 0 1]
dict set renamed u_residual/u_white_gate/u_icg [$gate getName]
$gate rename u_residual/u_white_gate/u_icg
$gate setDoNotTouch 0
[path_module u_residual/u_white_gate] addInst $gate
$gate swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
$gate setLocation {*}$white_centre
$gate setPlacementStatus PLACED
attach [$gate findITerm ENA] [realize u_residual [lindex [dict get $gate_pins enable] 0]]
attach [$gate findITerm SE] [[[lindex $white_flops 0] findITerm SE] getNet]
set white_clock [odb::dbNet_create $block u_residual/white_clk]
$white_clock setSigType CLOCK
attach [$gate findITerm GCLK] $white_clock
foreach flop $white_flops {
    attach [$flop findITerm CLK] $white_clock
}

# Nets of the ungated tree, each with the buffer output that drives it
set clock_net [[$block findBTerm clk] getNet]
set tree_nets {}
set frontier  [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend tree_nets [list [$out getNet] $out]
                lappend next [$out getNet]
            }
        }
    }
    set frontier $next
}

# The gate is hung on the tree net nearby that brings its registers nearest
# the register mean at both corners, directly or through one new buffer.
# The prediction adds the delay through the gate from a first hook-up each
# way, and the four best are measured. Nets with one sink are skipped: they
# are delay chains or the own taps of port registers.
set gate_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] u_residual/white_clock_buffer 0 [path_module u_residual]]
set gate_buffer_net [odb::dbNet_create $block u_residual/white_clock_buffer_net]
$gate_buffer_net setSigType CLOCK
$gate_buffer setLocation {*}$white_centre
$gate_buffer setPlacementStatus PLACED
attach [$gate_buffer findITerm Y] $gate_buffer_net

proc hang_gate {net buffered} {
    global gate gate_buffer gate_buffer_net white_clock
    if {$buffered} {
        attach [$gate_buffer findITerm A] $net
        attach [$gate findITerm CLK] $gate_buffer_net
    } else {
        attach [$gate_buffer findITerm A] NULL
        attach [$gate findITerm CLK] $net
    }
    foreach changed [list $net $gate_buffer_net $white_clock] {
        if {[llength [$changed getITerms]] > 1} {
            est::estimate_parasitic_net [sta_net $changed]
        }
    }
}

proc white_arrival {} {
    global white_flops corners
    set arrival {}
    foreach corner $corners {
        set sum 0.0
        foreach flop $white_flops {
            set sum [expr {$sum + [dict get [clock_arrival [iterm_name [$flop findITerm CLK]]] $corner]}]
        }
        dict set arrival $corner [expr {$sum / [llength $white_flops]}]
    }
    return $arrival
}

proc mean_miss {arrival} {
    global means
    set miss 0.0
    dict for {corner time} $arrival {
        set miss [expr {max($miss, abs($time - [dict get $means $corner]))}]
    }
    return $miss
}

set reach [expr {40 * $dbu}]
set candidates {}
foreach entry $tree_nets {
    lassign $entry net driver
    if {[distance $white_centre [$driver getInst]] > $reach} continue
    if {[llength [$net getITerms]] < 3} continue
    lappend candidates [list $net [clock_arrival [iterm_name $driver]]]
}
if {![llength $candidates]} {
    utl::error FLW 76 "no tree net within 40 um of the white level registers"
}

lassign [lindex $candidates 0] net times
set through {}
foreach buffered {0 1} {
    hang_gate $net $buffered
    dict for {corner time} [white_arrival] {
        dict set through $buffered $corner [expr {$time - [dict get $times $corner]}]
    }
}

set predicted {}
foreach entry $candidates {
    lassign $entry net times
    foreach buffered {0 1} {
        set arrival [dict map {corner time} $times {expr {$time + [dict get $through $buffered $corner]}}]
        lappend predicted [list [mean_miss $arrival] $net $buffered]
    }
}
set best {}
foreach entry [lrange [lsort -real -index 0 $predicted] 0 3] {
    lassign $entry prediction net buffered
    hang_gate $net $buffered
    set miss [mean_miss [white_arrival]]
    utl::info FLW 77 [format "gate on %s%s: %.1f ps predicted, %.1f ps measured off the mean" \
        [$net getName] [expr {$buffered ? " through a buffer" : ""}] $prediction $miss]
    if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $buffered]
    }
}
lassign $best miss net buffered
hang_gate $net $buffered
if {!$buffered} {
    odb::dbInst_destroy $gate_buffer
    odb::dbNet_destroy $gate_buffer_net
    set gate_buffer {}
}
utl::info FLW 78 [format "u_white_gate hung on %s%s, registers %.1f ps off the mean" \
    [$net getName] [expr {$buffered ? " through a buffer" : ""}] $miss]

# ==============================================================================
# Spare inputs
# ==============================================================================

# The tie cells of the spares taken are left without loads
foreach inst [concat [dict values $spare_of] [list $gate]] {
    set old [dict get $renamed [$inst getName]]
    set tie [$block findInst ${old}_tie]
    if {$tie eq "NULL"} continue
    set low [[$tie findITerm L] getNet]
    if {[llength [$low getITerms]] > 1} {
        utl::error FLW 79 "[$low getName] still has loads"
    }
    dict set touched_nets [$low getName] 1
    $tie setDoNotTouch 0
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $low
}

# ==============================================================================
# Placement
# ==============================================================================

# Each copied gate starts at the mean of the cells that it connects, the
# frozen ones fixed, and legalization finds it a site nearby
set placed {}
foreach inst [concat $white_flops [list $gate] $clock_buffers $gate_buffer] {
    dict set placed $inst 1
}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend found $cell
            }
        }
    }
    return $found
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set known {}
        foreach cell [neighbours $inst] {
            if {[dict exists $::eco_cells [$cell getName]] || [dict exists $placed $cell]} {
                lappend known $cell
            }
        }
        if {[llength $known]} {
            $inst setLocation {*}[centroid $known]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed $inst]} {
        utl::error FLW 80 "[$inst getName] has no placed neighbour"
    }
}

# ==============================================================================
# Repair of the new logic
# ==============================================================================

# The resizer may change only what this script added or rewired. Every
# other instance and every net whose pins stayed put is held for it, and
# released afterwards.
proc hold_frozen {} {
    global block start_pins renamed touched_nets
    set insts {}
    set nets  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![$inst isDoNotTouch] && ([dict exists $start_pins $name] || [dict exists $renamed $name])} {
            $inst setDoNotTouch 1
            lappend insts $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && ![dict exists $touched_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend nets $net
        } elseif {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [sta_net $net]
        }
    }
    return [list $insts $nets]
}

proc release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Nets that the resizer creates join the touched ones
proc note_new_nets {} {
    global block touched_nets start_nets
    foreach net [$block getNets] {
        if {![dict exists $start_nets [$net getName]]} {
            dict set touched_nets [$net getName] 1
        }
    }
}

# Worst slack at the D pins of the changed registers, in ps
proc changed_slack {kind} {
    global changed_registers registers
    set worst 1e9
    foreach entry $changed_registers {
        lassign $entry unit name
        set flop [dict get $registers [db_name $unit [register_base $name]]]
        set slack [get_property [get_pins [iterm_name [$flop findITerm D]]] slack_$kind]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# The resizer refuses to start on nets that hand edits changed after the
# parasitics were read (EST-0104), so they are read again here. The nets
# that the splice touched are then estimated from placement. The SPEF still
# names the spares taken by their old names.
suppress_message STA 1648
suppress_message STA 1650
eco_parasitics $build/start/dre.spef
lassign [hold_frozen] held_insts held_nets
report_corners "spliced"

# The resizer stops with RSZ-3006 where it would buffer a group of loads
# that holds a held cell, as on the unit reset net of the residual unit,
# which no limit but the margin of 20% flags. Such nets sit out the
# electrical repair, and sign-off judges their limits.
set mixed_nets {}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend mixed_nets $net
            break
        }
    }
}
repair_design -slew_margin 20 -cap_margin 20
release $mixed_nets
repair_timing -setup -setup_margin 5 -skip_buffer_removal

# The clamp sits on the add-and-clamp path from the sequencer, which had
# about 160 ps to spare at SS, and takes about 200. Where sizing leaves the
# changed registers short, their own clock gate is delayed by buffers ahead
# of its clock pin, as long as their hold keeps 30 ps.
set first_changed [dict get $registers [db_name {*}[lindex $changed_registers 0 0] [register_base [lindex $changed_registers 0 1]]]]
set net [[$first_changed findITerm CLK] getNet]
while {![string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
set changed_gate [[$net getFirstOutput] getInst]
set delays 0
while {[changed_slack max] < 10 && [changed_slack min] > 30 && $delays < 3} {
    set clock_pin [$changed_gate findITerm CLK]
    $changed_gate setDoNotTouch 0
    [$clock_pin getNet] setDoNotTouch 0
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [get_pins [iterm_name $clock_pin]] \
        -location [microns [$changed_gate getLocation]] \
        -buffer_name clock_delay -net_name clock_delay_net
    set delay_net [$clock_pin getNet]
    $delay_net setSigType CLOCK
    dict set touched_nets [$delay_net getName] 1
    incr delays
    utl::info FLW 83 [format "%s delayed by %s: changed registers setup %.1f ps, hold %.1f ps" \
        [$changed_gate getName] [[[$delay_net getFirstOutput] getInst] getName] \
        [changed_slack max] [changed_slack min]]
}
if {$delays} {
    repair_timing -setup -setup_margin 5 -skip_buffer_removal
}

# The clamp's white level inputs come from registers clocked well ahead of
# the pixel register, through three gates. Placement estimates read the
# hold between them 35 ps better than extraction did on the run 9 start,
# so below 55 ps each of those nets gets a delay cell after its driver.
# They have several hundred ps of setup to spare.
if {[changed_slack min] < 55} {
    unset_dont_use [get_lib_cells */HB2xp67*]
    foreach bit [dict get $clamp_pins white_level] {
        set net [dict get $realized [list u_residual $bit]]
        insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net [sta_net $net] \
            -buffer_name white_delay -net_name white_delay_net
    }
    set_dont_use [get_lib_cells */HB2xp67*]
    utl::info FLW 86 [format "white level inputs of the clamp delayed: changed registers setup %.1f ps, hold %.1f ps" \
        [changed_slack max] [changed_slack min]]
}

# Registers whose clock moved are the spares taken and the registers below
# a delayed gate. Their data and scan inputs are opened to hold repair.
set reclocked [dict values $spare_of]
if {$delays} {
    set frontier [list [[$changed_gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop [$inst getMaster]]} {
                    lappend reclocked $inst
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
}
foreach flop $reclocked {
    foreach pin {D SI} {
        set net [[$flop findITerm $pin] getNet]
        if {[$net isDoNotTouch] && [lsearch -exact $held_nets $net] >= 0} {
            $net setDoNotTouch 0
            dict set touched_nets [$net getName] 1
            est::estimate_parasitic_net [sta_net $net]
        }
    }
}

# Hold buffers go ahead of the pins of rewired nets, on frozen cells too,
# as in the flow's own hold step
release $held_insts
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
repair_timing -hold -hold_margin 10 -skip_buffer_removal
set_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
release $held_nets
report_corners "repaired"
utl::info FLW 84 [format "changed registers: setup %.1f ps, hold %.1f ps" [changed_slack max] [changed_slack min]]
note_new_nets
eco_legalize

# ==============================================================================
# Instance report
# ==============================================================================

set rows    {}
set counts  {added 0 removed 0 resized 0 reconnected 0 renamed 0}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_name [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
    dict set present $start_name 1
    set master [[$inst getMaster] getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    set pins [lsort -stride 2 $pins]
    if {![dict exists $start_pins $start_name]} {
        lappend rows [list added $name $master [microns [$inst getLocation]] {}]
        dict incr counts added
        continue
    }
    lassign [dict get $start_pins $start_name] old_master old_pins
    set notes {}
    set change {}
    if {$start_name ne $name} {
        lappend notes "spare $start_name"
        set change renamed
        dict incr counts renamed
    }
    if {$old_master ne $master} {
        lappend notes "from $old_master"
        if {$change eq {}} { set change resized }
        dict incr counts resized
    }
    set moved {}
    foreach {pin net} $pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
            lappend moved $pin
        }
    }
    if {[llength $moved]} {
        lappend notes "pins [join $moved {, }]"
        if {$change eq {}} { set change reconnected }
        dict incr counts reconnected
    }
    if {$change ne {}} {
        lappend rows [list $change $name $master [microns [$inst getLocation]] [join $notes {; }]]
    }
}
dict for {name entry} $start_pins {
    if {![dict exists $present $name]} {
        lassign $entry master pins location
        lappend rows [list removed $name $master [microns $location] {}]
        dict incr counts removed
    }
}

file mkdir $reports
set handle [open $reports/eco_instances.txt w]
puts $handle "White level ECO on [file normalize $build/start/dre.odb]"
puts $handle [format "added %d, removed %d, resized %d, reconnected %d, spares renamed %d" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts reconnected] [dict get $counts renamed]]
puts $handle ""
puts $handle [format "%-12s %-52s %-24s %10s %10s  %s" change instance master "x (um)" "y (um)" note]
foreach row [lsort -index 1 -dictionary [lsort -index 0 $rows]] {
    lassign $row change name master location note
    puts $handle [format "%-12s %-52s %-24s %10s %10s  %s" $change $name $master {*}$location $note]
}
close $handle
utl::info FLW 81 "instance report: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts reconnected] reconnected, [dict get $counts renamed] spares renamed"

# ==============================================================================
# Edited database
# ==============================================================================

# The touched nets lose their wires and get new guides. The route is a stage
# of its own (eco_route.tcl), which starts from this database.
eco_close
write_db $build/6_0_edit.odb
utl::info FLW 85 "white level edit took [expr {[clock seconds] - $started}] s"
