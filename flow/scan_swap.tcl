# ==============================================================================
# scan_swap.tcl    Replace every DFFHQN with its SDFH scan twin
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 2_4_taps.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# SDFH has the same drive steps as DFFHQN but only a QN output, so the
# chains invert. SE goes to scan_en now, and SI is stitched after global
# placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "no scan_en net"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue

    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        if {![string match SDFH* $master] && ![string match ICG* $master]} {
            lappend refused "[$inst getName] ($master)"
        }
        continue
    }

    set name   [$inst getName]
    set module [$inst getModule]
    set nets   {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name 0 $module]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# A flop without a scan twin would break full scan
if {[llength $refused]} {
    utl::error FLW 11 "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
utl::info FLW 12 "swapped $swapped flops to SDFH"

write_db $build/2_5_scan_swap.odb
