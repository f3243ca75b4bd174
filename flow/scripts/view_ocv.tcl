# On-chip variation in a block's timing view
#
# write_timing_model computes its arcs without the SDC's timing derates: the
# partition's view gave the same setup constraint on scan_in[1] (6.7 ps at
# SS) with the derates set and with them reset. The level above derates
# the view's delay arcs (clock to output, the clock tree paths) as it
# derates every cell, but not its setup and hold constraints, which stand
# for the block's internal data and clock paths. The project's flat check,
# which times the partition's netlist with the derates, read those paths
# up to about 20 ps worse than sign-off did through the view.
#
# view_add_ocv adds to each input pin's setup and hold constraint what the
# derates take from that pin's worst internal path: the difference between
# the pin's worst slack without and with the derates, measured with the
# pin's input delay set to zero against its clock, so that only the block's
# internal paths count and not the launch clock's own derate. Rise and fall
# constraints take the difference of the data's rise and fall at the pin.
# A constraint whose path is checked with the derates or without them
# alone stops the stage; one with no checked path in either keeps its value.

# Input pins with setup or hold constraints in a written view, with the
# related clock pin of each: a dict pin -> clock pin.
proc view_constrained_inputs {lib} {
    set handle [open $lib r]
    set pins {}
    set pin ""
    set related ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line]} {
            if {$pin eq ""} { error "view_ocv: a constraint outside a pin in $lib" }
            dict set pins $pin $related
        }
    }
    close $handle
    return $pins
}

# Worst slack of the paths from a port: setup or hold, rise or fall of the
# data at the port; empty where no path is checked, as for an input that an
# exception leaves untimed for hold.
proc view_port_slack {port check edge} {
    set value [get_property $port slack_[dict get {setup max hold min} $check]_$edge]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { return "" }
    return $value
}

# Margins for each constrained input pin: a dict pin -> {setup_rise ...}.
# Ends with the derates reset, so call it after everything else.
proc view_ocv_margins {lib} {
    set inputs [view_constrained_inputs $lib]
    if {![dict size $inputs]} { error "view_ocv: $lib has no setup or hold constraint" }
    # The clock of each related clock pin
    set clock_of {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] $clock
        }
    }
    set ports {}
    dict for {pin related} $inputs {
        if {![dict exists $clock_of $related]} { error "view_ocv: no clock on $related, the related pin of $pin" }
        set port [get_ports -quiet $pin]
        if {$port eq ""} { error "view_ocv: no port $pin" }
        set_input_delay 0 -clock [dict get $clock_of $related] $port
        dict set ports $pin $port
    }
    set checks {setup rise setup fall hold rise hold fall}
    set derated {}
    dict for {pin port} $ports {
        foreach {check edge} $checks {
            dict set derated $pin ${check}_$edge [view_port_slack $port $check $edge]
        }
    }
    unset_timing_derate
    set margins {}
    set worst {setup 0.0 hold 0.0}
    set negative 0
    set unchecked {}
    dict for {pin port} $ports {
        foreach {check edge} $checks {
            set nominal [view_port_slack $port $check $edge]
            set with [dict get $derated $pin ${check}_$edge]
            # A constraint with no checked path in either session keeps its
            # written value; a path checked in one session alone stops.
            if {$nominal eq "" && $with eq ""} {
                dict set margins $pin ${check}_$edge 0.0
                lappend unchecked "$pin $check $edge"
                continue
            }
            if {$nominal eq "" || $with eq ""} {
                error "view_ocv: $check slack of $pin ($edge) checked with the derates or without them alone"
            }
            set margin [expr {$nominal - $with}]
            if {$margin < 0} {
                incr negative
                set margin 0.0
            }
            dict set margins $pin ${check}_$edge $margin
            if {$margin > [dict get $worst $check]} { dict set worst $check $margin }
        }
    }
    puts [format "view_ocv: %d constrained inputs, largest margin %.1f ps setup, %.1f ps hold; %d negative differences taken as 0" \
        [dict size $margins] [dict get $worst setup] [dict get $worst hold] $negative]
    if {[llength $unchecked]} {
        puts "view_ocv: [llength $unchecked] constraints with no checked path, left as written: [join $unchecked {, }]"
    }
    return $margins
}

# Add the margins to the constraints of the view, in place.
proc view_add_ocv {lib margins} {
    set handle [open $lib r]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set pin ""
    set check ""
    set edge ""
    set changed 0
    set seen {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set check ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set check ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            set check [expr {$type eq "setup_rising" ? "setup" : ($type eq "hold_rising" ? "hold" : "")}]
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
        } elseif {$check ne "" && [regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail]} {
            if {![dict exists $margins $pin ${check}_$edge]} { error "view_ocv: no margin for $pin $check $edge" }
            set margin [dict get $margins $pin ${check}_$edge]
            set fields {}
            foreach field [split $body ","] {
                set field [string trim $field]
                if {![regexp {^"(.*)"$} $field -> numbers]} { error "view_ocv: unparsed values in $pin: $line" }
                set shifted [lmap value [split $numbers ", "] {
                    if {$value eq ""} continue
                    format %.5f [expr {$value + $margin}]
                }]
                lappend fields "\"[join $shifted {, }]\""
            }
            set line "$head[join $fields {, }]$tail"
            incr changed
            dict set seen $pin 1
        } elseif {$check ne "" && [regexp {values\(|^\s*"} $line]} {
            error "view_ocv: values over several lines in $pin, not parsed: $line"
        }
        lappend out $line
    }
    if {[dict size $seen] != [dict size $margins]} {
        error "view_ocv: [dict size $margins] pins measured, [dict size $seen] changed in $lib"
    }
    set handle [open $lib w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "view_ocv: $changed constraint tables of [dict size $seen] pins in $lib widened by the derates"
}
