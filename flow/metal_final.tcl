# ==============================================================================
# metal_final.tcl    Final views and instance report of the metal change
# ==============================================================================

# The route stage extracted these wires; fill and supplies are the white
# level database's, untouched
source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 7_1_route.odb 1

set final $build/final
file mkdir $final

write_db      $final/dre.odb
write_def     $final/dre.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/dre.v
write_sdc     $final/dre.sdc
file copy -force $build/metal.spef $final/dre.spef

# ==============================================================================
# Instance report against the white level database
# ==============================================================================

# Every instance added, removed, resized, moved or reconnected, with its
# master, place and the pins whose net changed. Fill is counted too.
proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $table
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/start/dre.odb
set before [cell_table [[$start_db getChip] getBlock]]
set block  [ord::get_db_block]
set after  [cell_table $block]
set dbu    [$block getDbUnitsPerMicron]

set rows {}
set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
proc row {change name entry {note ""}} {
    global rows counts dbu
    lassign $entry master location
    lassign $location x y
    lappend rows [format "%-12s %-36s %-22s %9.3f %9.3f  %s" $change $name $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $note]
    dict incr counts $change
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        row added $name $entry
        continue
    }
    lassign [dict get $before $name] master location orient pins
    if {$master ne [lindex $entry 0]} {
        row resized $name $entry "was $master"
    } elseif {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
        row moved $name $entry
    } elseif {$pins ne [lindex $entry 3]} {
        set changed {}
        foreach {pin net} [lindex $entry 3] {
            if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
                lappend changed "$pin [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : {-}}] -> $net"
            }
        }
        row reconnected $name $entry [join $changed {, }]
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        row removed $name $entry
    }
}

set handle [open $build/reports/metal_instances.txt w]
puts $handle "Start of frame change, final database against the white level database"
puts $handle [join [lmap {key value} $counts {expr {"$key $value"}}] ", "]
puts $handle ""
puts $handle [join [lsort $rows] \n]
close $handle
utl::info FLW 150 "instance report: [join [lmap {key value} $counts {expr {"$value $key"}}] {, }]"

foreach change {added removed resized moved} {
    if {[dict get $counts $change]} {
        utl::error FLW 151 "[dict get $counts $change] cells $change: the change must be metal-only"
    }
}
