# ==============================================================================
# eco_repair.tcl    Timing repair on the routed database
# ==============================================================================

source $::env(DRE_ROOT)/flow/backend_setup.tcl

open_stage 5_2_route.odb 1

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ==============================================================================
# Extracted timing
# ==============================================================================

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef

# ==============================================================================
# Repair
# ==============================================================================

# Pins of every signal net with their instance locations
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

set before [net_pins]

# The global router must hold a route for every net and be in incremental
# mode before the timing repair. Loaded from the routed database it holds
# partial routes, and the repair stopped on them (RSZ-0074) or crashed in its
# callbacks (GlobalRouter::addDirtyNet).
global_route -congestion_iterations 30
global_route -start_incremental

# Every scan port gets a buffer of its own. The chains were stitched to the
# ports after the placement buffers went in, so the first and last flip-flops
# meet the ports directly. insert_buffer crashes here in the legalizer, so
# the buffers are made in the database and legalized with the rest.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core          [$block getCoreArea]
set buffered      0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net   [$bterm getNet]
    set plain 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set plain 1
        }
    }
    if {!$plain} continue

    set buffer [odb::dbInst_create $block $buffer_master scan_port_buf_$buffered]
    set inner  [odb::dbNet_create $block scan_port_net_$buffered]
    set box    [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$core yMin] + 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        set driver [$net getFirstOutput]
        $driver disconnect
        $driver connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    incr buffered
}
utl::info FLW 42 "$buffered scan ports buffered"
detailed_placement

# The new nets are routed globally too, so that every net has a route
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing



# The extracted parasitics are read over the estimates, so that only the
# nets that the timing repair changes are estimated
foreach corner $corners {
    read_spef -corner $corner $build/5_2_route.spef
}
report_corners "extracted"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
}
if {$hold < 0} {
    unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5
    set_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67*}]
}
detailed_placement
check_placement -verbose
report_corners "repaired"

# Nets whose pins changed or moved lose their wires
set changed 0
dict for {name entry} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
utl::info FLW 40 "$changed nets to route again"
global_route -end_incremental

write_db $build/5_3_eco_repair.odb
