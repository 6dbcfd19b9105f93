# deliberate test bug
# ==============================================================================
# floorplan_lockup_bad.tcl    Lockup latch faults that the check must catch
# ==============================================================================

# Sourced by scripts/check_floorplan.tcl after it loads the databases. The
# correct latches of floorplan_lockup.tcl go in first and must not be
# reported. Each latch below breaks one rule, in memory only, and must be
# reported under its own name.

source [file join [file dirname [info script]] floorplan_lockup.tcl]

# Clocked from the capturing flop's leaf
lassign [lockup_insert $placed 1 800 scan_lockup_1_0] latch launch capture
[$latch findITerm CLK] disconnect
[$latch findITerm CLK] connect [[$capture findITerm CLK] getNet]

# Open while the clock is high
lockup_insert $placed 2 820 scan_lockup_2_0 DHLx1_ASAP7_75t_L

# Output left open, so the chain stops at the latch
lassign [lockup_insert $placed 3 840 scan_lockup_3_0] latch
[$latch findITerm Q] disconnect

# D on the launching flop's functional input instead of its QN
lassign [lockup_insert $placed 4 860 scan_lockup_4_0] latch launch
[$latch findITerm D] disconnect
[$latch findITerm D] connect [[$launch findITerm D] getNet]

# Placed 20 um from the launching flop
lassign [lockup_insert $placed 5 880 scan_lockup_5_0] latch
lassign [$latch getLocation] x y
$latch setLocation [expr {$x + 20 * [$placed getDbUnitsPerMicron]}] $y

# Output also drives a functional load
lassign [lockup_insert $placed 6 900 scan_lockup_6_0] latch
set load [odb::dbInst_create $placed [$placed_db findMaster INVx1_ASAP7_75t_L] bad_lockup_load]
[$load findITerm VDD] connect [$placed findNet VDD]
[$load findITerm VSS] connect [$placed findNet VSS]
[$load findITerm A] connect [[$latch findITerm Q] getNet]
$load setLocation {*}[$latch getLocation]
$load setPlacementStatus PLACED

# Named for another chain
lockup_insert $placed 7 920 scan_lockup_0_7

# Straight after scan_in, with no launching flop
lockup_insert $placed 0 -1 scan_lockup_0_9

# Before scan_out, with no capturing flop
set last [expr {[llength [lockup_chain $placed 5]] - 1}]
lockup_insert $placed 5 $last scan_lockup_5_9 DLLx1_ASAP7_75t_L 0

# D behind an inverter of the launching QN net, which no buffer walk passes
lassign [lockup_insert $placed 7 940 scan_lockup_7_0] latch
set data [[$latch findITerm D] getNet]
set inverter [odb::dbInst_create $placed [$placed_db findMaster INVx1_ASAP7_75t_L] bad_lockup_inverter]
set branch [odb::dbNet_create $placed bad_lockup_d]
[$inverter findITerm VDD] connect [$placed findNet VDD]
[$inverter findITerm VSS] connect [$placed findNet VSS]
[$inverter findITerm A] connect $data
[$inverter findITerm Y] connect $branch
[$latch findITerm D] disconnect
[$latch findITerm D] connect $branch
$inverter setLocation {*}[$latch getLocation]
$inverter setPlacementStatus PLACED
