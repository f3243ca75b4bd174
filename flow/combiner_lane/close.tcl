# Closing round on the partition's final layout
# It repairs what the ECO and port clock rounds leave, on sign-off's
# extraction of the port clock round's layout: setup, hold and slew, and
# the hold buffers of the input ports' paths, which the port registers'
# late clock had needed.
source [file dirname [info script]]/../scripts/corners.tcl
open_corners final
source $flow_root/scripts/clock_nets.tcl
source [file dirname [info script]]/rounds.tcl

# parasitics
set spef_files {}
foreach {corner kit_corner} {slow SS fast FF} {
    set spef $::env(ECO_SPEF_DIR)/$kit_corner.spef
    if {![file exists $spef]} { error "close: no $spef" }
    lappend spef_files $corner $spef
}
read_routed_sdc func $spef_files
puts "close: parasitics [lsort -unique [dict values $spef_files]]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
file mkdir $out_dir/reports
report_corner_slack "close: before"
set registers [port_registers]
report_port_spread "close: port registers" $registers

remove_fillers
file delete -force $out_dir/reports/close_reroute.nets $out_dir/reports/close_drc.rpt
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# input hold buffers
# The hold repairs of earlier rounds put up to ten buffers on each path
# from a data input port to its register, whose clock then came 30 to
# 95 ps after the mean (lane_mend_3); on the registers' own branch those
# buffers cost setup at the slow corner. Every hold buffer between a data
# input port and the first register is removed, and the hold repair below
# puts back what the new clock needs.
set front {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[regexp {^(clk.*|scan_en|test_mode|rst.*)$} [$bterm getName]]} continue
    lappend front [$bterm getNet]
}
set seen {}
set hold_buffers {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {[string match hold* [$inst getName]] && [string match BUF* [$master getName]]} {
                dict set hold_buffers [$inst getName] 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set front $next
}
puts "close: [dict size $hold_buffers] hold buffers on the input ports' paths"
# They are removed before the incremental global route opens: removed
# inside it, the router stopped with GRT-0703, since it still held the
# buffers' routes (lane_mend_3). The nets that the removal joined are then
# routed again in a window of their own, because the resizer builds its
# buffer trees from the global routes and stopped with RSZ-0074 on a
# joined net whose route reached only one of its pins (both seen on a
# small routed block with 39 hold buffers, where this order routed to 0
# markers).
if {[dict size $hold_buffers]} {
    remove_buffers {*}[dict keys $hold_buffers]
}
global_route -start_incremental
set joined 0
dict for {name items} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr joined
}
global_route -end_incremental
puts "close: $joined nets joined by the removal, routed again globally"
report_corner_slack "close: without them"
global_route -start_incremental

# repair
# As in the ECO round: slew with a margin under Liberty's 320 ps, setup to
# 10 ps, and hold with a margin of 8 ps for flat timing at the top.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 300 -verbose
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 10 -verbose} message]} {
    puts "close: hold repair stopped: $message"
}
check_clock_gates close
report_corner_slack "close: repaired"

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
global_route -end_incremental -congestion_report_file $out_dir/reports/close_congestion.rpt
puts "close: $dropped nets rerouted"
route_round_once close
save_stage close
