# ==============================================================================
# spares.tcl    Spare cell pools by the parser and the residual unit
# ==============================================================================

source $::env(DRE_ROOT)/flow/setup.tcl
open_stage 3_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Pool content
# ==============================================================================

# Flops take part in scan and in the tree like any other, so they stay free
# of dont_touch. AO22 serves as the multiplexer, with an inverter on the
# select.
set pool {
    SDFHx1_ASAP7_75t_R  16
    ICGx1_ASAP7_75t_R    2
    NAND2x1_ASAP7_75t_R  4
    NOR2x1_ASAP7_75t_R   4
    INVx2_ASAP7_75t_R    4
    AO22x1_ASAP7_75t_R   2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Scan enable and clock as the swapped flops have them
set scan_enable {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
set clock_net [[$block findBTerm clk] getNet]
if {$scan_enable eq {} || $scan_enable eq "NULL"} {
    utl::error FLW 40 "no scan enable net found on the SDFH flops"
}

# ==============================================================================
# Pools
# ==============================================================================

foreach unit {u_parser u_residual} {
    # The unit's own cells, from their hierarchical names
    set cells {}
    set module {}
    foreach inst [$block getInsts] {
        if {[string first "$unit/" [$inst getName]] != 0 || ![[$inst getMaster] isCore]} continue
        lassign [$inst getLocation] x y
        lappend cells [list $x $y]
        if {$module eq {} && [regexp "^$unit/\[^/\]+\$" [$inst getName]]} {
            set module [$inst getModule]
        }
    }
    if {[llength $cells] < 100 || $module eq {}} {
        utl::error FLW 41 "unit $unit has [llength $cells] placed cells"
    }

    # Spares are spread over the unit's own area in a band of its cells
    # sorted by row, and detailed placement legalizes them
    set cells [lsort -integer -index 1 [lsort -integer -index 0 $cells]]
    set total 0
    dict for {master count} $pool {
        incr total $count
    }
    set step  [expr {[llength $cells] / $total}]
    set index 0
    dict for {master_name count} $pool {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            set location [lindex $cells [expr {$index * $step}]]
            set name  "${unit}/spare_[string tolower [regsub {_ASAP7_75t_R$} $master_name {}]]_$i"
            set spare [odb::dbInst_create $block $master $name 0 $module]
            $spare setLocation {*}$location
            $spare setPlacementStatus PLACED

            # One tie cell a spare, beside it
            set tie [odb::dbInst_create $block $tie_master "${name}_tie" 0 $module]
            $tie setLocation {*}$location
            $tie setPlacementStatus PLACED
            set low [odb::dbNet_create $block "${name}_low"]
            [$tie findITerm L] connect $low

            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    SE      { if {[string match SDFH* $master_name]} { $iterm connect $scan_enable } else { $iterm connect $low } }
                    CLK     { if {[string match SDFH* $master_name]} { $iterm connect $clock_net } else { $iterm connect $low } }
                    SI      { }
                    default { $iterm connect $low }
                }
            }
            if {![string match SDFH* $master_name]} {
                $spare setDoNotTouch 1
                $tie setDoNotTouch 1
            }
            incr index
        }
    }
    utl::info FLW 42 "$total spare cells by $unit"
}

write_db $build/3_1_spares.odb
