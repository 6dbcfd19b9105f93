# ==============================================================================
# handoff_check.tcl    Hand-off SDC read back against sign-off
# ==============================================================================

set handoff $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set signoff $::env(HANDOFF_SIGNOFF)
set table   $::env(HANDOFF_TABLE)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc     $handoff/dre_${mode}_$corner.sdc
set facts   $signoff/timing/$mode/[string toupper $corner]/sta.tsv
set margin  5.0

proc fail {message} {
    puts "HANDOFF CHECK FAIL $message"
    exit 1
}

if {![file isdirectory $signoff/timing]} {
    fail "$signoff holds no sign-off timing of this database, so there is nothing to compare with"
}
foreach file [list $sdc $handoff/dre.v $handoff/dre.spef $facts $signoff/layout/final.v] {
    if {![file exists $file]} { fail "$file is missing" }
}

# Sign-off's figures count only for the netlist that it exported and timed
if {[catch {exec cmp -s $signoff/layout/final.v $handoff/dre.v}]} {
    fail "$signoff timed another netlist than $handoff/dre.v"
}

# ==============================================================================
# Plain SDC
# ==============================================================================

# Every line must be a constraint that any timer reads, with no Tcl around it
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
    set_input_delay set_output_delay set_case_analysis set_driving_cell set_load
    set_input_transition set_timing_derate set_false_path set_multicycle_path
    set_max_delay set_min_delay set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_units
}
set channel [open $sdc]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    set command [lindex [split $line] 0]
    if {$command ni $sdc_commands || [string first "\$" $line] >= 0 || [string first ";" $line] >= 0} {
        fail "[file tail $sdc]:$number is no plain SDC: $line"
    }
}
close $channel

# ==============================================================================
# Design
# ==============================================================================

suppress_msg 1212
set tag [string toupper $corner]
foreach vt {L R SL} {
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
}
foreach lib [glob $::env(HANDOFF_MACROS)/*.lib] {
    read_liberty $lib
}
read_verilog $handoff/dre.v
link_design dre

# A warning while the SDC is read means that a command or an object was not
# understood, so it fails the check like an error does
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} { fail "read_sdc: $message" }
foreach line [split $said \n] {
    if {[regexp {^(Warning|Error)} $line]} { fail "read_sdc: $line" }
}

read_spef $handoff/dre.spef

# Recovery, removal and clock gating checks, as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ==============================================================================
# Port groups
# ==============================================================================

source [file join [file dirname [info script]] port_groups.tcl]

# Port name to group, every port but the clock's in exactly one
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] { lappend clock_ports [get_full_name $pin] }
}
set member {}
dict for {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[dict exists $member $name]} { fail "$name is in two port groups" }
        dict set member $name $group
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $member $name]} { fail "$name is in no port group" }
}

# ==============================================================================
# Slacks
# ==============================================================================

# Sign-off lists the worst path of each endpoint with its startpoint. A group
# counts the ends at its outputs and the ends whose worst path starts at one
# of its inputs. The same is done here, so that both figures mean the same.
proc group_of {end_name end_is_port start_name} {
    global member
    if {$end_is_port} {
        return [expr {[dict exists $member $end_name] ? [dict get $member $end_name] : ""}]
    }
    return [expr {[dict exists $member $start_name] ? [dict get $member $start_name] : ""}]
}

proc keep_worst {variable key slack} {
    upvar $variable worst
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
}

set here {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set end_pin [$end pin]
        set start   [get_property $end startpoint]
        set group   [group_of [get_full_name $end_pin] [$end_pin is_top_level_port] [get_full_name $start]]
        if {$group ne ""} { keep_worst here "$group $side" [sta::time_sta_ui [$end slack]] }
    }
}

set there {}
set channel [open $facts]
foreach line [split [read $channel] \n] {
    if {![string match "slack\t*" $line]} continue
    lassign [split $line \t] - side role end_is_port slack end_name start_name
    set group [group_of $end_name $end_is_port $start_name]
    if {$group ne ""} { keep_worst there "$group $side" [expr {$slack * 1000.0}] }
}
close $channel
if {![dict size $there]} { fail "$facts holds no slack of a port path" }

# Worst path from or to each group, which the timing model must give too.
# The next search frees the path ends of the one before, so each is read at
# once.
set paths {}
dict for {group patterns} $port_groups {
    foreach direction {input output} through {-from -to} {
        set ports [get_ports $patterns -filter "direction == $direction"]
        if {![llength $ports]} continue
        foreach side {max min} {
            foreach end [find_timing_paths $through $ports -path_delay $side -group_path_count 1] {
                keep_worst paths "$group $side" [sta::time_sta_ui [$end slack]]
            }
        }
    }
}

# ==============================================================================
# Comparison
# ==============================================================================

proc figure {values key} {
    expr {[dict exists $values $key] ? [format %.1f [dict get $values $key]] : "-"}
}

set failures 0
set output [open $table w]
puts $output [join {mode corner group check handoff signoff difference path} \t]
puts [format "%-6s %-3s %-13s %-6s %9s %9s %7s %9s  %s" mode cor group check handoff signoff diff path result]
dict for {group patterns} $port_groups {
    foreach side {max min} check {setup hold} {
        set key "$group $side"
        set ours   [figure $here $key]
        set theirs [figure $there $key]
        set path   [figure $paths $key]
        if {$ours eq "-" || $theirs eq "-"} {
            set difference "-"
            set result [expr {$ours eq $theirs ? "PASS" : "FAIL"}]
        } else {
            set difference [format %.1f [expr {$ours - $theirs}]]
            set result [expr {abs($ours - $theirs) <= $margin ? "PASS" : "FAIL"}]
        }
        if {$result eq "FAIL"} { incr failures }
        puts $output [join [list $mode $corner $group $check $ours $theirs $difference $path] \t]
        puts [format "%-6s %-3s %-13s %-6s %9s %9s %7s %9s  %s" $mode $corner $group $check $ours $theirs $difference $path $result]
    }
}
close $output

if {$failures} { fail "$failures port group slacks differ from sign-off's by more than $margin ps" }
puts "HANDOFF CHECK PASS $mode $corner: every port group within $margin ps of sign-off"
