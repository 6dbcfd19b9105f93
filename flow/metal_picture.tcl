# ==============================================================================
# metal_picture.tcl    Pictures of the routed block and touched nets
# ==============================================================================

# Highlights need the GUI, so this runs under openroad -gui, offscreen
read_db $::env(DRE_BUILD)/final/dre.odb

set box  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]

save_image -area $area -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(DRE_BUILD)/route.png

# The README's picture
save_image -area $area -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(DRE_BUILD)/route_small.png

# Only the touched nets, over the placed cells and macros
set handle [open $::env(DRE_BUILD)/reports/metal_touched.txt]
set count 0
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name pins
    if {$pins > 1} {
        incr count [select -type Net -name $name -highlight 0]
    }
}
close $handle
puts "$count nets highlighted"

save_image -area $area -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(DRE_BUILD)/touched.png
