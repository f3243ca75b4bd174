# Closing round on the final layout
source [file dirname [info script]]/../scripts/corners.tcl
open_corners final
source $flow_root/scripts/clock_nets.tcl

# parasitics
# The round reads sign-off's extraction of the layout that it closes, as
# the ECO round does.
set spef_files {}
foreach {corner kit_corner} {slow SS fast FF} {
    set spef $::env(ECO_SPEF_DIR)/$kit_corner.spef
    if {![file exists $spef]} { error "close: no $spef" }
    lappend spef_files $corner $spef
}
read_routed_sdc func $spef_files

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports
report_corner_slack "close: before"

# Return each signal net's pins and their places.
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
# Return the cell that now drives a pin, such as a buffer just put in
# front of it.
proc driver_of {pin} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "close: [get_full_name $pin] has no driver"
}

proc find_named {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} { set found [$block find$kind [string map {\\ {}} $name]] }
    return $found
}

remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# sign-off's scan input misses
# One gate clone's clock net keeps no parasitics in this session (its flat
# name holds a slash, STA-1650), so the scan inputs behind it read up to
# 29 ps more hold here than in sign-off. Their shortfall is taken from
# sign-off's own reports of this layout and followed by how far the round
# moves them.
set hold_margin 8.0
set scan_enable [get_ports scan_en]
set scan_pins {}
foreach pin [get_pins -hierarchical */SI] { dict set scan_pins [get_full_name $pin] $pin }
set signoff_slack {}
foreach mode {func func_cmb_off scan_shift} {
    foreach corner {SS TT FF} {
        set report [file dirname $::env(ECO_SPEF_DIR)]/timing/$mode/$corner/sta.tsv
        if {![file exists $report]} { error "close: no sign-off report $report" }
        set file [open $report]
        foreach line [split [read $file] \n] {
            lassign [split $line \t] kind check type flag slack endpoint
            if {$kind ne "slack" || $check ne "min" || ![string match */SI $endpoint]} continue
            set slack [expr {$slack * 1000.0}]
            if {$slack >= $hold_margin} continue
            if {![dict exists $scan_pins $endpoint]} { error "close: no scan input $endpoint in the layout" }
            if {![dict exists $signoff_slack $endpoint] || $slack < [dict get $signoff_slack $endpoint]} {
                dict set signoff_slack $endpoint $slack
            }
        }
        close $file
    }
}
unset_case_analysis $scan_enable
set flow_start {}
dict for {name slack} $signoff_slack {
    dict set flow_start $name [get_property [dict get $scan_pins $name] slack_min]
    puts [format "close: %s holds %.1f ps in sign-off, %.1f ps here" $name $slack [dict get $flow_start $name]]
}
set_case_analysis 0 $scan_enable

# router markers
# The last detailed route left shorts where its hold buffers were packed
# (top_eco_2). The cells under each marker get a site of room on each side
# and may move, and the markers' nets are routed again.
set marker_report $out_dir/reports/eco_drc.rpt
if {![file exists $marker_report]} { error "close: no router report $marker_report" }
set file [open $marker_report]
set text [read $file]
close $file
set marker_nets {}
set crowded {}
set markers 0
set boxes {}
foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr markers
    foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [find_named Net $name]
        if {$net eq "NULL"} { error "close: no net $name from $marker_report" }
        dict set marker_nets [$net getName] 1
    }
    lappend boxes [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
        [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} continue
    set bbox [$inst getBBox]
    foreach box $boxes {
        lassign $box left bottom right top
        if {[$bbox xMax] >= $left && [$bbox xMin] <= $right && [$bbox yMax] >= $bottom && [$bbox yMin] <= $top} {
            dict set crowded [$inst getName] 1
        }
    }
}
if {[regexp -all {violation type} $text] != $markers} {
    error "close: $marker_report holds markers that the round could not read"
}
puts "close: $markers router markers, [dict size $marker_nets] nets, [dict size $crowded] cells under them"

# clock pin slew
source $flow_root/scripts/leaf_split.tcl
split_slow_leaves close
report_corner_slack "close: after the leaf buffers"

# scan input hold
# Each scan input short of the margin gets a delay cell at its pin, grown
# or doubled until the flow sees it move by the shortfall. The scan enable
# is freed for this, since the functional mode's case analysis hides these
# checks from the flow but not from sign-off.
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_inputs [get_pins -hierarchical */SI]
unset_case_analysis $scan_enable
set delay_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set short {}
    foreach path [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        dict set short [get_full_name $pin] [expr {$hold_margin - [get_property $pin slack_min]}]
    }
    dict for {name slack} $signoff_slack {
        set moved [expr {[get_property [dict get $scan_pins $name] slack_min] - [dict get $flow_start $name]}]
        set need [expr {$hold_margin - $slack - $moved}]
        if {$need > 0 && (![dict exists $short $name] || [dict get $short $name] < $need)} {
            dict set short $name $need
        }
    }
    puts "close: pass $pass, [dict size $short] scan inputs under the hold margin"
    if {![dict size $short]} break
    dict for {name need} $short {
        set pin [dict get $scan_pins $name]
        set start_slack [get_property $pin slack_min]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name close_delay_$delay_cells -net_name close_delay_net_$delay_cells
        set cell [driver_of $pin]
        incr delay_cells
        foreach master [lrange $delay_masters 1 end] {
            if {[get_property $pin slack_min] - $start_slack >= $need} break
            $cell swapMaster [[ord::get_db] findMaster $master]
        }
        puts [format "close: %s short by %.1f ps, behind %s, moved %.1f ps" $name $need \
            [[$cell getMaster] getName] [expr {[get_property $pin slack_min] - $start_slack}]]
    }
}
set_case_analysis 0 $scan_enable
puts "close: $delay_cells delay cells on scan inputs"

# other timing
# Setup, and hold elsewhere, are repaired as in the ECO round, hold with a
# small buffer budget.
repair_timing -setup -setup_margin 5 -repair_tns 10 -max_iterations 100 -skip_gate_cloning
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1} message]} {
        puts "close: hold repair stopped: $message"
    }
}
check_clock_gates close
report_corner_slack "close: repaired"

# legalize
# Only new, resized and crowded cells move, the crowded ones with a site
# of room on each side.
set crowded_insts {}
foreach name [dict keys $crowded] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend crowded_insts $inst }
}
foreach inst $crowded_insts { dpl::set_padding_inst $inst 1 1 }
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName] || [dict exists $crowded $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $crowded_insts { dpl::set_padding_inst $inst 0 0 }
check_placement -verbose

# route
# Drop the wires of every net whose pins changed or moved, and of every
# net under a marker.
set after [net_pins]
set dropped 0
dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items && ![dict exists $marker_nets $name]} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr dropped
}
global_route -end_incremental -congestion_report_file $out_dir/reports/close_congestion.rpt
puts "close: $dropped nets rerouted"

# Rename the gate clones' nets whose flat names hold a slash, so that the
# next extraction annotates them here too.
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clonenet_*/* $name]} continue
    set plain [string map {/ _ \\ {} [ _ ] _ . _} $name]
    $net rename $plain
    puts "close: net $name renamed $plain"
}

# Route once in this session. A stop on a pin without an access point
# (DRT-1231) writes that cell's nets (its clock net only where the pin is
# the clock) to reports/close_reroute.nets; the passes of route_pass.tcl,
# each in a session of its own, then route those nets and the nets under
# any marker left, and stop on a net left without wires.
file delete -force $out_dir/reports/close_reroute.nets $out_dir/reports/close_drc.rpt
set log $out_dir/reports/close_route.log
if {[catch {tee -file $log [list detailed_route -output_drc $out_dir/reports/close_drc.rpt -verbose 1]} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} { error "close: DRT-1231 without a pin named in $log" }
    set file [open $out_dir/reports/close_reroute.nets w]
    foreach {line pin} $pins {
        set inst [find_named Inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} { error "close: no cell for the pin $pin" }
        set pin_term [string range $pin [expr {[string last / $pin] + 1}] end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_term} continue
            puts $file [$net getName]
        }
        puts "close: $pin had no access point"
    }
    close $file
    puts "close: detailed routing stopped on DRT-1231; routing goes on in a pass of its own"
}
save_stage close
