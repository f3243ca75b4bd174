# Electrical round on the partition's final layout
# The closing round repairs slew and capacitance on sign-off's extraction
# of the port clock round's layout, and the nets that it and the ECO round
# buffer and reroute are timed on their global routes until sign-off
# extracts them again. On lane_mend_5's closing round the flow's timer, on
# sign-off's extraction of the routed round, read 29 pins over Liberty's
# 320 ps of slew at SS (up to 340.8 ps), and sign-off one output 0.3 fF
# over its capacitance limit of 23.04 fF, where the closing round's repair
# had read none. This round repairs slew and capacitance on sign-off's
# extraction of the closing round's layout, and hold with the closing
# round's margin; it leaves setup and the clock alone.
source [file dirname [info script]]/../scripts/corners.tcl
open_corners final
source $flow_root/scripts/clock_nets.tcl
source [file dirname [info script]]/rounds.tcl

# parasitics
set spef_files {}
foreach {corner kit_corner} {slow SS fast FF} {
    set spef $::env(ECO_SPEF_DIR)/$kit_corner.spef
    if {![file exists $spef]} { error "mend: no $spef" }
    lappend spef_files $corner $spef
}
read_routed_sdc func $spef_files
puts "mend: parasitics [lsort -unique [dict values $spef_files]]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
file mkdir $out_dir/reports

# The pins over a limit at SS, by the flow's timer.
proc report_electrical {label} {
    set file $::out_dir/reports/mend_[string map {{ } _} $label].rpt
    report_check_types -max_slew -max_capacitance -violators -scenes slow > $file
    set text [read [set handle [open $file]]]
    close $handle
    set count [regexp -all -line {\(VIOLATED\)\s*$} $text]
    puts "mend: $label, $count pins over a slew or capacitance limit at SS ($file)"
    return $count
}
report_corner_slack "mend: before"
set found [report_electrical "before"]

remove_fillers
file delete -force $out_dir/reports/mend_reroute.nets $out_dir/reports/mend_drc.rpt
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# repair
# repair_design found these nets on lane_mend_5's closing round (32 slew
# and one capacitance violation) and changed none of them, timing its
# repairs on wire load models (EST-0027) where sign-off's extraction was
# read. So repair_design runs first for whatever it mends, and then each
# net with a pin still over a limit gets a BUFx6f: beside its driver,
# taking all its loads, where the driver is a logic cell or a register
# too weak for the net's wire; where the driver is already a strong
# buffer, at the centre of the loads over the limit, taking those.
proc violating_pins {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $text] {
        # The report prints bus indices bare; the pattern needs them escaped.
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {![llength $found]} { error "mend: no pin $pin from $report" }
        set net [get_nets -of_objects $found]
        if {![llength $net]} { error "mend: no net on $pin" }
        set db_net [sta::sta_to_db_net $net]
        dict lappend nets [$db_net getName] [sta::sta_to_db_pin $found]
    }
    return $nets
}
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
repair_design -slew_margin 10 -cap_margin 10
report_electrical "after repair_design"
set buffered 0
dict for {name iterms} [violating_pins $out_dir/reports/mend_after_repair_design.rpt] {
    set net [[lindex $iterms 0] getNet]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} { error "mend: net $name has no driver or no load" }
    set driver_master [[[$driver getInst] getMaster] getName]
    set late {}
    foreach iterm $iterms {
        if {![$iterm isOutputSignal]} { lappend late $iterm }
    }
    if {[regexp {^BUFx(5|6f|8|10|12|12f|16f|24)_} $driver_master] && [llength $late]} {
        set taken $late
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $late {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round($sum_x / [llength $late])}]
        set y [expr {round($sum_y / [llength $late])}]
        set where "at the centre of [llength $late] of its [llength $loads] loads"
    } else {
        set taken $loads
        lassign [[$driver getInst] getLocation] x y
        set where "beside its driver, all [llength $loads] loads"
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap iterm $taken {pin_of $iterm}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name mend_buffer_$buffered -net_name mend_net_$buffered
    puts "mend: $name ($driver_master) buffered $where"
    incr buffered
}
puts "mend: $buffered nets buffered"
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 10 -verbose} message]} {
    puts "mend: hold repair stopped: $message"
}
check_clock_gates mend
report_corner_slack "mend: repaired"
set left [report_electrical "repaired"]

# legalize
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# route
# Drop the wires of every net whose pins changed or moved.
set after [net_pins]
set dropped 0
dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr dropped
}
global_route -end_incremental -congestion_report_file $out_dir/reports/mend_congestion.rpt
puts "mend: $dropped nets rerouted"
route_round_once mend
save_stage mend
