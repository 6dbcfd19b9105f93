# ==============================================================================
# eco_final.tcl    Final views of the white level ECO
# ==============================================================================

# The repair round has placed fill and joined the supplies, and its
# extraction ran on these wires
source $::env(DRE_ROOT)/flow/backend_setup.tcl
open_stage 6_2_repair.odb 1

set final $build/final
file mkdir $final

write_db      $final/dre.odb
write_def     $final/dre.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/dre.v
write_sdc     $final/dre.sdc
file copy -force $build/6_2_repair.spef $final/dre.spef

save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/route.png

# ==============================================================================
# Instance report against the start
# ==============================================================================

# Every instance added, removed, resized, moved or reconnected since the
# frozen database, with its master and place. Fill is left out.
proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set table [$inst getName] [list $master [$inst getLocation] $pins]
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
    lappend rows [format "%-12s %-60s %-26s %9.3f %9.3f  %s" $change $name $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $note]
    dict incr counts $change
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        row added $name $entry
        continue
    }
    lassign [dict get $before $name] master location pins
    if {$master ne [lindex $entry 0]} {
        row resized $name $entry "was $master"
    } elseif {$location ne [lindex $entry 1]} {
        row moved $name $entry
    } elseif {$pins ne [lindex $entry 2]} {
        set changed [lmap {pin net} [lindex $entry 2] {
            expr {[dict exists $pins $pin] && [dict get $pins $pin] eq $net ? [continue] : $pin}
        }]
        row reconnected $name $entry "pins [join $changed {, }]"
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        row removed $name $entry
    }
}

set handle [open $build/reports/eco_instances_final.txt w]
puts $handle "White level ECO, final database against the frozen one"
puts $handle [join [lmap {key value} $counts {expr {"$key $value"}}] ", "]
puts $handle ""
puts $handle [join [lsort $rows] \n]
close $handle
utl::info FLW 94 "final instance report: [join [lmap {key value} $counts {expr {"$value $key"}}] {, }]"
