# Shared procedures of the partition's port clock and closing rounds

# Return each signal net's pins and their places, to find the nets that a
# round touches.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Find a net or cell by the name that a report prints.
proc find_named {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} { set found [$block find$kind [string map {\\ {}} $name]] }
    return $found
}

# The registers on the port paths: those whose data input a data input
# port reaches through logic (clock, reset, scan enable and test-mode
# inputs aside), and those whose output reaches an output port other than
# the scan outputs. Sign-off holds their clock arrival at every corner
# within 5% of the period (47.05 ps) of the mean over all registers, to
# which the top's port budgets count. The result maps cell names to cells.
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    set front {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[regexp {^(clk.*|scan_en|test_mode|rst.*)$} [$bterm getName]]} continue
        lappend front [$bterm getNet]
    }
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { dict set registers [$inst getName] $inst }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    set front {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            lappend front [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    dict set registers [$inst getName] $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    set input_net [$input getNet]
                    if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND CLOCK}} {
                        lappend next $input_net
                    }
                }
            }
        }
        set front $next
    }
    return $registers
}

# Print the port registers' spread from the mean at each corner, and
# return the largest distance from it, in ps.
proc report_port_spread {label registers} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set worst 0.0
    foreach corner {slow fast} {
        set mean [dict get $means $corner]
        set low 1.0
        set high -1.0
        set count 0
        set over 0
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![dict exists $registers [$inst getName]]} continue
            set offset [expr {[dict get $corners $corner] - $mean}]
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            if {abs($offset) > 47.05e-12} { incr over }
            incr count
        }
        if {!$count} { error "$label: no port register among the clock pins" }
        set worst [expr {max($worst, -[sta::time_sta_ui $low], [sta::time_sta_ui $high])}]
        puts [format "%s: %s mean %.1f ps, %d port registers from %+.1f to %+.1f ps, %d over 47.05 ps" \
            $label $corner [sta::time_sta_ui $mean] $count [sta::time_sta_ui $low] [sta::time_sta_ui $high] $over]
    }
    return $worst
}

# Route a round's rerouted nets once in this session. A stop on a pin
# without an access point (DRT-1231), seen on nets that a round did not
# touch (lane_eco_4), writes that cell's nets (its clock net only where the
# pin is the clock) to reports/STAGE_reroute.nets. The passes of
# route_pass.tcl, each in a session of its own, then route those nets and
# the nets under any marker left, and stop on a net left without wires.
proc route_round_once {stage} {
    global out_dir
    set log $out_dir/reports/${stage}_route.log
    if {![catch {tee -file $log [list detailed_route -output_drc $out_dir/reports/${stage}_drc.rpt -verbose 1]} message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} { error "$stage: DRT-1231 without a pin named in $log" }
    set file [open $out_dir/reports/${stage}_reroute.nets w]
    foreach {line pin} $pins {
        set inst [find_named Inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} { error "$stage: no cell for the pin $pin" }
        set pin_term [string range $pin [expr {[string last / $pin] + 1}] end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_term} continue
            puts $file [$net getName]
        }
        puts "$stage: $pin had no access point"
    }
    close $file
    puts "$stage: detailed routing stopped on DRT-1231; routing goes on in a pass of its own"
}
