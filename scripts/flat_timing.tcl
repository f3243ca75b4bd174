# Flat timing of the top with its four partitions

set problems 0
proc fail {message} {
    global problems
    incr problems
    puts "flat: FAIL $message"
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc require_file {path} {
    if {![file readable $path]} { error "missing file $path" }
    return $path
}

proc has_loads {pin} {
    set iterator [$pin connected_pin_iterator]
    set found 0
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set found 1
            break
        }
    }
    $iterator finish
    return $found
}

proc run_flat {} {
    global problems
    set root [pwd]
    set corner [setting FLAT_CORNER]
    set mode [setting FLAT_MODE]
    set top [setting FLAT_TOP pusch_combiner]
    set partition [setting FLAT_PARTITION combiner_lane]
    set instances [setting FLAT_INSTANCES {u_lane0 u_lane1 u_lane2 u_lane3}]
    set with_spef [expr {[setting FLAT_NO_SPEF 0] == 0}]
    set propagated [setting FLAT_PROPAGATED $with_spef]
    if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
    puts "flat: $mode at $corner, [expr {$with_spef ? {with SPEF} : {without parasitics}}],\
        [expr {$propagated ? {propagated} : {ideal}}] clocks"

    # inputs
    set top_netlist [require_file [setting FLAT_TOP_NETLIST]]
    set partition_netlist [require_file [setting FLAT_PARTITION_NETLIST]]
    set sdc [require_file [setting FLAT_SDC $root/flow/sdc/${top}_$mode.sdc]]
    if {$with_spef} {
        set top_spef [require_file [setting FLAT_TOP_SPEF]]
        set partition_spef [require_file [setting FLAT_PARTITION_SPEF]]
    }
    set platform [setting FLAT_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            lappend libraries $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The memories have a typical view only, which serves both corners.
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    foreach library $libraries { require_file $library }

    # netlists
    # Quiet the kit's known warning on timing groups from output pins.
    suppress_msg 1212
    foreach library $libraries { read_liberty $library }
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design $top
    puts "flat: linked $top with $partition from $partition_netlist"

    # Every partition copy is its netlist, and only physical cells lack a model.
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq "" || [get_property $cell ref_name] ne $partition} {
            error "$instance is not an instance of $partition"
        }
        if {[$cell is_leaf]} {
            error "$instance is the Liberty model of $partition, not its netlist"
        }
    }
    set leaves 0
    set missing {}
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set leaf [$iterator next]
        incr leaves
        if {[$leaf liberty_cell] eq "NULL"} {
            set master [[$leaf cell] name]
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict incr missing $master }
        }
    }
    $iterator finish
    puts "flat: $leaves leaf instances"
    dict for {master count} $missing { fail "$count instances of $master have no timing model" }
    if {$problems} { error "timing left out, the netlist is incomplete" }

    # parasitics
    if {$with_spef} {
        read_spef $top_spef
        foreach instance $instances {
            read_spef -path $instance $partition_spef
        }
        # A driver with no load has no wire to extract, so only loaded nets count.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set listing [file join [setting FLAT_REPORTS [pwd]] ${mode}_${corner}_unannotated.rpt]
        file mkdir [file dirname $listing]
        set handle [open $listing w]
        puts $handle $annotation
        close $handle
        set section ""
        set counts {}
        set loaded {unannotated 0 partial 0}
        set unloaded 0
        foreach line [split $annotation "\n"] {
            if {[regexp {^Found\s+(\d+)\s+(partially )?unannotated drivers} $line -> count partial]} {
                set section [expr {$partial eq "" ? "unannotated" : "partial"}]
                dict set counts $section $count
                continue
            }
            set name [string trim $line]
            if {$name eq "" || $section eq ""} continue
            set pin [lindex [get_pins -quiet $name] 0]
            if {$pin eq "" || [has_loads $pin]} {
                dict incr loaded $section
            } else {
                incr unloaded
            }
        }
        if {[dict size $counts] != 2} { error "report_parasitic_annotation gave no counts" }
        puts "flat: [dict get $counts unannotated] drivers unannotated, [dict get $counts partial] partially;\
            $unloaded of them drive no load"
        if {[dict get $loaded unannotated]} {
            fail "[dict get $loaded unannotated] loaded drivers without parasitics, listed in $listing"
        }
        if {[dict get $loaded partial]} {
            fail "[dict get $loaded partial] loaded drivers partially annotated, listed in $listing"
        }
        if {$problems} { error "timing left out, the parasitics are incomplete" }
    }

    # constraints
    # A built tree is read before the SDC, so the port budgets follow the
    # mean clock arrival. Before the tree, the clocks stay ideal.
    set ::clock_tree_built $propagated
    # In scan shift the SDC holds scan_en at 1, which reaches every clock
    # gate's SE pin. OpenSTA passes no clock edge through an ICG whose SE is
    # a constant 1, so most registers would have no clock arrival, and the
    # mean arrival that the SDC's port budgets follow would stand over the
    # few ungated registers alone. In silicon the gate is then open. Holding
    # SE at 0 on the gate's own pin, ahead of the SDC, lets the clock through
    # on the same CLK to GCLK arc; the gate's enable is then timed at the
    # shift period. The count of clocked register pins is printed with the
    # clock figures below.
    if {$mode eq "scan_shift" && [setting FLAT_GATES_OPEN 1]} {
        set gate_cells [setting FLAT_GATE_CELLS ICG*]
        set gate_pins {}
        set iterator [sta::leaf_instance_iterator]
        while {[$iterator has_next]} {
            set leaf [$iterator next]
            set cell [$leaf liberty_cell]
            if {$cell ne "NULL" && [string match $gate_cells [$cell name]]} {
                set pin [$leaf find_pin SE]
                if {$pin eq "NULL"} { error "clock gate [get_full_name $leaf] has no SE pin" }
                lappend gate_pins $pin
            }
        }
        $iterator finish
        if {[llength $gate_pins] == 0} { error "no clock gate found for scan shift" }
        set_case_analysis 0 $gate_pins
        puts "flat: SE held at 0 on [llength $gate_pins] clock gates, so their clocks pass in scan shift"
    }
    read_sdc $sdc
    if {$propagated} { set_propagated_clock [all_clocks] }

    # clock arrival
    # With FLAT_CLOCKS=1, the insertion delay of each clock at every register
    # clock pin of the top and the four partitions, the spread across them,
    # and the spread of the port registers about their mean, against the
    # specification's 595, 100 and 30 ps.
    if {[setting FLAT_CLOCKS 0]} {
        if {!$propagated} { error "clock arrival needs propagated clocks" }
        check_clock_arrival $corner $mode
    }

    # slack
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set setup_total [sta::total_negative_slack_cmd max]
    set hold_total [sta::total_negative_slack_cmd min]
    set reports [setting FLAT_REPORTS [pwd]]
    file mkdir $reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/${mode}_${corner}_hold.rpt
    puts "flat: paths in $reports/${mode}_${corner}_setup.rpt and _hold.rpt"
    set result {}
    foreach {label slack total} [list setup $setup $setup_total hold $hold $hold_total] {
        if {$slack > 1e20} {
            fail "$mode $corner: no constrained $label path"
            continue
        }
        set value [sta::time_sta_ui $slack]
        set verdict [expr {$value < 0 ? "FAIL" : "PASS"}]
        if {$verdict eq "FAIL"} { incr problems }
        puts [format "flat: %-12s %s %-5s worst %8.1f ps  total %10.1f ps  %s" $mode $corner $label \
            $value [sta::time_sta_ui $total] $verdict]
        lappend result $label [format %.1f $value]
    }
    if {[info exists ::env(FLAT_RESULT)]} {
        set handle [open $::env(FLAT_RESULT) w]
        puts $handle [list $mode $corner [expr {$with_spef ? "spef" : "none"}] {*}$result $problems]
        close $handle
    }
}

# The port registers of a clock: the first registers behind its input
# ports and the last ones ahead of its output ports.
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![regexp {^(clk_core|clk_fe|rst_core_n|rst_fe_n|bist_start|test_mode|scan_en|scan_in.*)$} $name]} {
            lappend inputs $name
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![string match scan_out* $name]} { lappend outputs $name }
    }
    foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
        lappend found [get_full_name $cell]
    }
    foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat] {
        lappend found [get_full_name $cell]
    }
    return [lsort -unique $found]
}

proc check_clock_arrival {corner mode} {
    set insertion_limit [setting FLAT_INSERTION_LIMIT 595]
    set skew_limit [setting FLAT_SKEW_LIMIT 100]
    set port_limit [setting FLAT_PORT_SPREAD_LIMIT 30]
    set ports {}
    foreach name [port_registers] { dict set ports $name 1 }
    set latencies [::clock_arrival::latencies]
    if {[dict size $latencies] == 0} { error "no register clock pin has a clock arrival" }
    dict for {clock pins} $latencies {
        set times {}
        set port_times {}
        set late ""
        set early ""
        dict for {pin corners} $pins {
            set values [dict values $corners]
            if {[llength $values] != 1} { error "$pin has [llength $values] corners loaded" }
            set time [expr {[lindex $values 0] * 1e12}]
            lappend times $time
            if {$late eq "" || $time > [lindex $late 1]} { set late [list [get_full_name $pin] $time] }
            if {$early eq "" || $time < [lindex $early 1]} { set early [list [get_full_name $pin] $time] }
            if {[dict exists $ports [get_full_name [$pin instance]]]} { lappend port_times $time }
        }
        set count [llength $times]
        set mean [expr {[::tcl::mathop::+ {*}$times] / $count}]
        set skew [expr {[lindex $late 1] - [lindex $early 1]}]
        puts [format "flat: clock %s %s %s: %d register clock pins, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
            $clock $mode $corner $count [lindex $early 1] [lindex $late 1] $mean $skew]
        puts "flat: clock $clock latest at [lindex $late 0], earliest at [lindex $early 0]"
        # The insertion and skew limits are clk_core's; clk_fe's figures are
        # reported only.
        if {$clock ne "clk_core"} {
        } elseif {[lindex $late 1] > $insertion_limit} {
            fail [format "clock %s: insertion %.1f ps over %s ps" $clock [lindex $late 1] $insertion_limit]
        }
        if {$clock eq "clk_core" && $skew > $skew_limit} {
            fail [format "clock %s: skew %.1f ps over %s ps" $clock $skew $skew_limit]
        }
        if {[llength $port_times]} {
            set port_mean [expr {[::tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
            set spread 0.0
            foreach time $port_times { set spread [expr {max($spread, abs($time - $port_mean))}] }
            puts [format "flat: clock %s: %d port registers, mean %.1f ps, farthest %.1f ps from it" \
                $clock [llength $port_times] $port_mean $spread]
            if {$spread > $port_limit} {
                fail [format "clock %s: port registers %.1f ps from their mean, over %s ps" $clock $spread $port_limit]
            }
        } else {
            fail "clock $clock: no port register found"
        }
    }
}

if {[catch run_flat message]} {
    fail $message
}
if {$problems} {
    puts "FLAT TIMING FAIL: $problems problems"
    exit 1
}
puts "FLAT TIMING PASS"
exit 0
