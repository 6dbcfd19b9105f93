# ==============================================================================
# handoff_flat.tcl    Flat port slacks under one hand-off SDC
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl

# The frozen database's views by default, or those of the ECO's
set source  $build/final
set handoff $build/handoff
if {[info exists ::env(DRE_HANDOFF_SOURCE)]} {
    set source  $::env(DRE_HANDOFF_SOURCE)
    set handoff $::env(DRE_HANDOFF_DIR)
}
set corner [lindex $corners 0]
set work   [file dirname $handoff]/handoff_model
file mkdir $work

# ==============================================================================
# Flat design under the standalone SDC
# ==============================================================================

# The SDC is read exactly as shipped, drivers and loads included, because the
# timing model is corrected at that operating point
read_db   $source/dre.odb
read_sdc  $handoff/dre_func_$corner.sdc
read_spef $source/dre.spef

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ==============================================================================
# Port slacks
# ==============================================================================

# Worst slack through each port by check and port transition, in ps. A port
# held constant by case analysis has no path.
set clock_ports [lmap pin [[get_clocks clk] sources] {get_full_name $pin}]
set output $work/dre_func_${corner}_flat.tsv
set channel [open $output w]
puts $channel [join {port direction check transition slack} \t]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set constant  [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
    foreach side {max min} check {setup hold} {
        foreach transition {rise fall} {
            set slack [get_property $port slack_${side}_$transition]
            if {$constant || ![string is double -strict $slack] || abs($slack) > 1e6} {
                set slack "-"
            }
            puts $channel [join [list $name $direction $check $transition $slack] \t]
        }
    }
}
close $channel

puts "HANDOFF FLAT $output: [llength [get_ports *]] ports"
