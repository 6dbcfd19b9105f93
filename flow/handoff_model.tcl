# ==============================================================================
# handoff_model.tcl    Timing model corrected to flat derated timing
# ==============================================================================

set build   $::env(DRE_BUILD)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner  $::env(DRE_CORNERS)

# The frozen database's views by default, or those of the ECO's
set source  $build/final
set handoff $build/handoff
if {[info exists ::env(DRE_HANDOFF_SOURCE)]} {
    set source  $::env(DRE_HANDOFF_SOURCE)
    set handoff $::env(DRE_HANDOFF_DIR)
}
set work [file dirname $handoff]/handoff_model

set raw   $work/dre_${corner}_raw.lib
set trial $work/dre_${corner}_trial.lib
set flat  $work/dre_func_${corner}_flat.tsv
set sdc   $handoff/dre_func_$corner.sdc
set model $handoff/dre_$corner.lib
set early $handoff/dre_${corner}_early.lib
foreach file [list $raw $flat $sdc $source/dre.v] {
    if {![file exists $file]} { error "$file is missing" }
}

# ==============================================================================
# Library rewriting
# ==============================================================================

# write_timing_model (OpenROAD 26Q2) leaves the SDC's derates out of every
# arc, times the clock as ideal, and takes clock-to-output from the max path
# alone. Each arc is therefore moved, as a whole table, by the offset between
# flat and model slack at the SDC's own drivers, loads and clock driver, so
# the load sensitivity written by the tool stays as it is.
#
# Liberty holds one delay table for each clock-to-output arc, and OpenSTA 3.1
# gives two parallel arcs between the same pins the first one's delays. The
# early clock-to-output arcs therefore go into a library of their own, which
# the timer reads with read_liberty -min beside the late one read with -max.
# Both libraries carry the same setup and hold constraints.
proc write_model {lines path library shifts comment view} {
    set channel [open $path w]
    puts $channel "/* $comment */"
    set pin   ""
    set group {}
    set depth ""
    foreach line $lines {
        if {$depth ne ""} {
            lappend group $line
            if {$line eq "$depth\}"} {
                puts $channel [join [timing_copies $pin $group $shifts $view] \n]
                set depth ""
            }
            continue
        }
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line [format "%s%-31s: \"%s\";" $indent comment $comment]
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^(\s*)timing\(\) \{$} $line -> depth]} {
            set group [list $line]
            continue
        }
        puts $channel $line
    }
    close $channel
}

# One timing group as written, with each delay or constraint table moved
proc timing_copies {pin group shifts view} {
    set type [lindex [regexp -inline {timing_type : (\w+);} [join $group \n]] 1]
    switch $type {
        setup_rising { set checks setup }
        hold_rising  { set checks hold }
        rising_edge  { set checks [dict get {late setup early hold} $view] }
        default      { return $group }
    }
    set copies {}
    foreach check $checks {
        set table ""
        foreach line $group {
            if {[regexp {^\s*(cell|rise|fall)_?(rise|fall|constraint|transition)\(} $line -> first second]} {
                set table [dict get {
                    cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall
                    rise_transition "" fall_transition ""
                } ${first}_$second]
            }
            if {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
                set shift [dict get $shifts "$pin $check $table"]
                set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]
                set line "$head$numbers$tail"
            }
            lappend copies $line
        }
    }
    return $copies
}

# Timed arcs of the library as written, one key per port, check and transition
proc model_arcs {lines} {
    set arcs {}
    set pin ""
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {timing_type : (setup_rising|hold_rising|rising_edge);} $line -> type]} {
            set checks [dict get {setup_rising setup hold_rising hold rising_edge {setup hold}} $type]
            foreach check $checks {
                foreach transition {rise fall} { dict set arcs "$pin $check $transition" 0.0 }
            }
        }
    }
    return $arcs
}

# ==============================================================================
# Model in a wrapper
# ==============================================================================

set channel [open $raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set arcs [model_arcs $lines]
if {![dict size $arcs]} { error "$raw holds no timing arc" }

# Every arc moved by the same amount gives each slack's sensitivity to its
# own arc, which the cell delay derate scales for clock-to-output. The early
# and late derates both act on the one table of the model as written.
set probe 10.0
write_model $lines $trial dre_${corner}_trial [dict map {key value} $arcs {set probe}] "trial" late

# The wrapper takes the netlist's own port declarations
set channel [open $source/dre.v]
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
foreach lib [glob $build/macros/*.lib] {
    read_liberty $lib
}
read_liberty $raw
read_verilog $wrapper
link_design dre_model

set channel [open $sdc]
set text [regsub -all -line {^current_design .*$} [read $channel] {}]
close $channel
set wrapped $work/dre_func_${corner}_model.sdc
set channel [open $wrapped w]
puts -nonewline $channel $text
close $channel
read_sdc $wrapped

# ==============================================================================
# Offsets at the operating point
# ==============================================================================

# A slack property is not timed again after replace_cell, and a worst slack
# query is
proc port_slacks {arcs} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set slacks {}
    dict for {key -} $arcs {
        lassign $key pin check transition
        set side [dict get {setup max hold min} $check]
        dict set slacks $key [get_property [get_ports $pin] slack_${side}_$transition]
    }
    return $slacks
}

set channel [open $flat]
gets $channel
set flat_slacks {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin - check transition slack
    dict set flat_slacks "$pin $check $transition" $slack
}
close $channel

# The trial library is read after linking, so that the wrapper links the
# model as written
set before [port_slacks $arcs]
read_liberty $trial
replace_cell u_model dre_${corner}_trial/dre
set after [port_slacks $arcs]

set shifts {}
dict for {key -} $arcs {
    set slack [dict get $flat_slacks $key]
    if {$slack eq "-"} { error "the model times $key, which has no flat path" }
    set sensitivity [expr {([dict get $after $key] - [dict get $before $key]) / $probe}]
    if {abs($sensitivity) < 0.5} { error "the slack of $key does not follow its arc" }
    dict set shifts $key [expr {($slack - [dict get $before $key]) / $sensitivity}]
}
dict for {key slack} $flat_slacks {
    if {$slack ne "-" && ![dict exists $arcs $key]} { puts "HANDOFF MODEL $key has a flat path and no model arc" }
}

puts [format "%-20s %-6s %-5s %9s %9s %8s" port check edge flat model shift]
dict for {key shift} $shifts {
    lassign $key pin check transition
    puts [format "%-20s %-6s %-5s %9.2f %9.2f %8.2f" $pin $check $transition \
        [dict get $flat_slacks $key] [dict get $before $key] $shift]
}

# The early copy of a clock-to-output arc must stay below the late one
foreach port [get_ports * -filter "direction == output"] {
    set pin [get_full_name $port]
    foreach transition {rise fall} {
        if {![dict exists $shifts "$pin hold $transition"]} continue
        if {[dict get $shifts "$pin hold $transition"] > [dict get $shifts "$pin setup $transition"]} {
            error "$pin $transition: the early clock-to-output arc would exceed the late one"
        }
    }
}

# ==============================================================================
# Corrected model
# ==============================================================================

set comment "Generated by flow/handoff.tcl (write_timing_model) and flow/handoff_model.tcl,\
    arcs moved to the flat derated timing under [file tail $sdc]"
write_model $lines $model dre_$corner $shifts "$comment, late clock-to-output" late
write_model $lines $early dre_${corner}_early $shifts "$comment, early clock-to-output" early
file delete $trial

puts "HANDOFF MODEL $model $early: [dict size $shifts] arcs moved"
