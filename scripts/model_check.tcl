# ==============================================================================
# model_check.tcl    Hand-off timing model against flat timing
# ==============================================================================

set model   $::env(MODEL_LIB)
set early   [file rootname $model]_early.lib
set sdc     $::env(MODEL_SDC)
set netlist $::env(MODEL_NETLIST)
set flat    $::env(MODEL_FLAT)
set corner  $::env(MODEL_CORNER)
set work    $::env(MODEL_WORK)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set margin  5.0

proc fail {message} {
    puts "MODEL CHECK FAIL $message"
    exit 1
}

foreach file [list $model $early $sdc $netlist $flat] {
    if {![file exists $file]} { fail "$file is missing" }
}
file mkdir $work

# ==============================================================================
# Flat figures
# ==============================================================================

# Worst path of each port group on the flat netlist under the same SDC, as
# the hand-off read-back measured it
set channel [open $flat]
gets $channel
set expected {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] mode row_corner group check - - - path
    if {$mode ne "func" || $row_corner ne $corner} { fail "$flat holds $mode $row_corner, not func $corner" }
    dict set expected "$group $check" $path
}
close $channel
if {![dict size $expected]} { fail "$flat holds no port group" }

# ==============================================================================
# Model in a wrapper
# ==============================================================================

# The wrapper takes the netlist's own port declarations, so that the SDC
# finds every port it names
set channel [open $netlist]
set ports {}
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\S+);} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && [regexp {^\s*wire\M} $line]} {
        break
    }
}
close $channel
if {![llength $ports]} { fail "$netlist declares no ports" }

set wrapper $work/dre_model_$corner.v
set channel [open $wrapper w]
puts $channel "module dre_model ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  dre u_model ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

suppress_msg 1212
set tag [string toupper $corner]
foreach vt {L R SL} {
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
}
foreach lib [glob $::env(HANDOFF_MACROS)/*.lib] {
    read_liberty $lib
}
# The model gives clock-to-output in two libraries, late for max delay and
# early for min delay
read_liberty -max $model
read_liberty -min $early
read_verilog $wrapper
link_design dre_model

# The SDC names the block as current design, and here the wrapper is
set channel [open $sdc]
set text [regsub -all -line {^current_design .*$} [read $channel] {}]
close $channel
set wrapped $work/[file rootname [file tail $sdc]]_model.sdc
set channel [open $wrapped w]
puts -nonewline $channel $text
close $channel

sta::redirect_string_begin
set failed [catch {read_sdc $wrapped} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} { fail "read_sdc: $message" }
foreach line [split $said \n] {
    if {[regexp {^(Warning|Error)} $line]} { fail "read_sdc: $line" }
}

# ==============================================================================
# Comparison
# ==============================================================================

source [file join [file dirname [info script]] port_groups.tcl]

set found {}
dict for {group patterns} $port_groups {
    foreach direction {input output} through {-from -to} {
        set selected [get_ports $patterns -filter "direction == $direction"]
        if {![llength $selected]} continue
        foreach side {max min} check {setup hold} {
            foreach end [find_timing_paths $through $selected -path_delay $side -group_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {![dict exists $found "$group $check"] || $slack < [dict get $found "$group $check"]} {
                    dict set found "$group $check" $slack
                }
            }
        }
    }
}

set failures 0
puts [format "%-6s %-3s %-13s %-6s %9s %9s %7s  %s" mode cor group check model flat diff result]
dict for {key path} $expected {
    lassign $key group check
    set ours [expr {[dict exists $found $key] ? [format %.1f [dict get $found $key]] : "-"}]
    if {$ours eq "-" || $path eq "-"} {
        set difference "-"
        set result [expr {$ours eq $path ? "PASS" : "FAIL"}]
    } else {
        set difference [format %.1f [expr {$ours - $path}]]
        set result [expr {abs($ours - $path) <= $margin ? "PASS" : "FAIL"}]
    }
    if {$result eq "FAIL"} { incr failures }
    puts [format "%-6s %-3s %-13s %-6s %9s %9s %7s  %s" func $corner $group $check $ours $path $difference $result]
}

if {$failures} { fail "$failures port group slacks of [file tail $model] differ from flat timing by more than $margin ps" }
puts "MODEL CHECK PASS $corner: every port group of [file tail $model] within $margin ps of flat timing"
