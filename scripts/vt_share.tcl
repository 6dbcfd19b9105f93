# ==============================================================================
# vt_share.tcl    SLVT share of the standard cells
# ==============================================================================

# Run in openroad with VT_INPUT naming a database (.odb) or a netlist (.v)

set limit 32.0

proc finish {verdict message} {
    puts "VT SHARE $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(VT_INPUT)]} {
    finish FAIL "no input: set VT_INPUT"
}
set path $::env(VT_INPUT)
if {![file readable $path] || [file size $path] == 0} {
    finish FAIL "$path is missing or empty"
}

# ==============================================================================
# Cell counts
# ==============================================================================

set counts {}

if {[string match *.odb $path]} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        finish FAIL "$path can't be read: $message"
    }
    foreach inst [[[$db getChip] getBlock] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
} else {
    # A hierarchical netlist counts each module once for every instance
    set module ""
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
            set module $name
            set cells($module) {}
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*\\?([A-Za-z_]\S*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell]} {
            if {$cell ni {input output inout wire reg assign}} {
                dict incr cells($module) $cell
            }
        }
    }
    close $channel

    proc flatten {module} {
        upvar #0 cells cells
        set leaves {}
        dict for {cell number} $cells($module) {
            if {[info exists cells($cell)]} {
                dict for {leaf inner} [flatten $cell] {
                    dict incr leaves $leaf [expr {$number * $inner}]
                }
            } else {
                dict incr leaves $cell $number
            }
        }
        return $leaves
    }

    set instantiated {}
    foreach name [array names cells] {
        lappend instantiated {*}[dict keys $cells($name)]
    }
    set tops [lmap name [array names cells] {expr {$name in $instantiated ? [continue] : $name}}]
    if {[llength $tops] != 1} {
        finish FAIL "$path has [llength $tops] top modules ([join [lrange $tops 0 4] {, }])"
    }
    set counts [flatten [lindex $tops 0]]
}

# ==============================================================================
# Share
# ==============================================================================

# Fill, tap and decap cells are left out, and macros are no standard cells
set total 0
set by_vt {L 0 R 0 SL 0}
dict for {master number} $counts {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    dict incr by_vt $vt $number
    incr total $number
}
if {$total == 0} {
    finish FAIL "no standard cells in $path"
}

puts "cells of $path"
puts [format "  %-6s %8s %7s" Vt cells share]
dict for {vt number} $by_vt {
    puts [format "  %-6s %8d %6.2f%%" $vt $number [expr {100.0 * $number / $total}]]
}
puts [format "  %-6s %8d" total $total]

set share [expr {100.0 * [dict get $by_vt SL] / $total}]
set summary [format "SLVT %.2f%% of %d cells, limit %.0f%%" $share $total $limit]
if {$share > $limit} {
    finish FAIL $summary
}
finish PASS $summary
