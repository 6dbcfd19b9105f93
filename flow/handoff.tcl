# ==============================================================================
# handoff.tcl    Abstract, timing model and pin order of one corner
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl

# The frozen database's views by default, or those of the ECO's
set source  $build/final
set handoff $build/handoff
if {[info exists ::env(DRE_HANDOFF_SOURCE)]} {
    set source  $::env(DRE_HANDOFF_SOURCE)
    set handoff $::env(DRE_HANDOFF_DIR)
}
read_db $source/dre.odb

set corner [lindex $corners 0]
set work   [file dirname $handoff]/handoff_model
file mkdir $handoff $work

# ==============================================================================
# Constraints
# ==============================================================================

# The standalone functional SDC of this corner without its port drivers,
# because write_timing_model adds the clock driver's delay to every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $handoff/dre_func_$corner.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $platform/setRC.tcl
read_spef $source/dre.spef

# ==============================================================================
# Timing model
# ==============================================================================

# The model as written is corrected to flat timing by handoff_model.tcl
write_timing_model -library_name dre_$corner -cell_name dre $work/dre_${corner}_raw.lib

# ==============================================================================
# Abstract and pin order
# ==============================================================================

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff/dre.lef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getDieArea]
    set pins  {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
            set edges [list \
                west  [expr {$x - [$core xMin]}] \
                east  [expr {[$core xMax] - $x}] \
                south [expr {$y - [$core yMin]}] \
                north [expr {[$core yMax] - $y}]]
            set edge [lindex [lsort -integer -index 1 [lmap {name gap} $edges {list $name $gap}]] 0 0]
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }

    # Pins by edge, south to north on the sides and west to east on the others
    set channel [open $handoff/dre_pins.txt w]
    puts $channel [format "%-6s %-24s %-7s %-5s %10s %10s" edge pin dir layer x_um y_um]
    foreach edge {west east south north} {
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge along name direction layer x y
            puts $channel [format "%-6s %-24s %-7s %-5s %10.3f %10.3f" $edge $name $direction $layer $x $y]
        }
    }
    close $channel
}
