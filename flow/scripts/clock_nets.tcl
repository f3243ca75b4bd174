# Clock helpers

# Route the design globally with the clock layer range on the trunk alone.
# The router takes one range for every clock net above the leaves, so the
# trunk (the nets on a non-default rule) keeps it while the tree's other
# upper nets route as signals for the call. With the range on every upper
# net the top's trunk stayed on M4 and M5 at default width (top_route_5).
# The range stays on the trunk's layers for later incremental routing.
proc route_globally {args} {
    global trunk_layers min_routing_layer max_routing_layer
    if {![info exists trunk_layers]} { return [global_route {*}$args] }
    set demoted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        $net setSigType SIGNAL
        lappend demoted $net
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
    set failed [catch {global_route {*}$args} message]
    foreach net $demoted { $net setSigType CLOCK }
    puts "route: [llength $demoted] upper clock nets routed as signals, the trunk on $trunk_layers"
    if {$failed} { error $message }
}

# Stop on a clock gate with an open clock, enable or test-enable pin. A
# gate that the resizer cloned during setup repair kept its enables but no
# clock, so 14 of the links' registers were never clocked (top_cts_f).
proc check_clock_gates {label} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach pin {CLK ENA SE GCLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/$pin" }
        }
    }
    if {[llength $open]} { error "$label: [llength $open] clock gate pins open: [lrange $open 0 9]" }
    puts "$label: every clock gate connected"
}

# Read each corner's parasitics ahead of the mode's constraints. The SDC
# makes the register nearest the mean clock arrival the reference of every
# port budget, ranked as it is read, so read ahead of the SPEF it ranked
# arrivals without wire and the port paths read up to 13 ps off sign-off's
# (timer_correlation). One register serves both corners here, and its
# offset from each corner's mean is printed.
proc read_routed_sdc {mode spef_files} {
    foreach {corner spef} $spef_files {
        read_spef -corner $corner $spef
    }
    read_built_sdc $mode
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [string range $key 0 [expr {[string first , $key] - 1}]]
        set pin $::clock_arrival::chosen($key)
        lassign [::clock_arrival::measure $clock] name pins means
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner time} [dict get $found $clock] {
            puts [format "stage: %s reference %s at %s, %+.1f ps from the mean" $clock \
                [sta::get_full_name $pin] $corner \
                [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
        }
    }
}
