# Port register clock branch on the partition's final layout
# Sign-off holds the clock arrival at the registers on port paths within 5%
# of the period (47.05 ps) of the mean over all registers at every corner,
# since the top's port budgets count from that mean. The ungated register
# tree starts with a chain of delay buffers that sets its leaves against
# the pipeline gate's, and the port registers on it arrived 30 to 95 ps
# after the mean at the slow corner (lane_mend_3). This round moves the
# late ones onto a branch of their own, tapped off the tree's trunk above
# its second level, so that they arrive at the mean. It reads sign-off's
# extraction of the ECO round's layout, and it only builds, places and
# routes the branch: the closing round that follows repairs timing on
# sign-off's extraction of this round's layout.
source [file dirname [info script]]/../scripts/corners.tcl
open_corners final
source $flow_root/scripts/clock_nets.tcl
source [file dirname [info script]]/rounds.tcl

# parasitics
# The new nets have no extraction yet, so they are estimated from their
# placement and every other net keeps sign-off's extraction. The round runs
# no repair, which refuses such mixed parasitics (EST-0104); it only
# measures with them.
set spef_files {}
foreach {corner kit_corner} {slow SS fast FF} {
    set spef $::env(ECO_SPEF_DIR)/$kit_corner.spef
    if {![file exists $spef]} { error "port: no $spef" }
    lappend spef_files $corner $spef
}
read_routed_sdc func $spef_files
proc read_mixed_parasitics {} {
    global spef_files
    estimate_parasitics -placement
    foreach {corner spef} $spef_files { read_spef -corner $corner $spef }
}
puts "port: parasitics [lsort -unique [dict values $spef_files]]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports
report_corner_slack "port: before"

remove_fillers
file delete -force $out_dir/reports/port_reroute.nets $out_dir/reports/port_drc.rpt
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set registers [port_registers]
report_port_spread "port: port registers as built" $registers

# the registers to move
# Those more than 35 ps after the mean at the slow corner; the few between
# 30 and 35 ps stay where they are, with their paths as repaired.
set port_late_ps 35.0
lassign [::clock_arrival::measure clk_core] name pins means
set mean [sta::time_sta_ui [dict get $means slow]]
set late {}
dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} continue
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    if {$arrival - $mean <= $port_late_ps} continue
    lappend late [list $inst $arrival]
}
# With none that late, the layout goes on unchanged: the routing pass finds
# an empty marker report and nothing to route.
if {![llength $late]} {
    global_route -end_incremental
    puts "port: no port register more than $port_late_ps ps after the mean, the layout stands"
    close [open $out_dir/reports/port_drc.rpt w]
    save_stage port
    exit 0
}
puts "port: [llength $late] port registers more than $port_late_ps ps after the mean"

# the branch
# A port register's clock must come through the tree builder's own kind of
# branch: hand-built leaves on the tree's second-level nets, or below one
# new buffer at its root, or twins of its lower levels, all came out of
# the router 40 to 140 ps later than the placement's estimate had shown,
# and spread over up to 107 ps (runs/rtl_mend_2.rst). The moved registers
# are therefore taken off their leaves onto one new net, driven by a buffer
# beside a tap on the trunk above the tree's second level, and the tree
# builder builds that net's tree alone (clock_tree_synthesis -clk_nets),
# with the options of the partition's own tree. Its dummy loads stay out:
# placing them crashed the tree builder on this routed layout.
proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
# The pin's latest arrival, in ps, as the SDC's time unit.
proc pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}
# The mean arrival of a list of registers' clock pins less a pin's, in ps.
proc mean_below {insts reference} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $insts] - $reference}]
}
set port_tree_root clkbuf_0_clk_core_regs
set root [find_named Inst $port_tree_root]
if {$root eq "NULL"} { error "port: no tree buffer $port_tree_root" }
set late_insts [lmap item $late {lindex $item 0}]

# The placement's estimate of a clock branch falls short of its routed
# delay. The shortfall is read on the tree's own branches to the same
# registers: their delay below the root on sign-off's extraction, and on the
# placement's estimate of every net.
set extracted [mean_below $late_insts [pin_arrival $root Y]]
estimate_parasitics -placement
set estimated [mean_below $late_insts [pin_arrival $root Y]]
set shortfall [expr {$extracted - $estimated}]
puts [format "port: the tree's branches to them take %.1f ps below %s, %.1f ps on the placement's estimate" \
    $extracted $port_tree_root $estimated]
foreach {corner spef} $spef_files { read_spef -corner $corner $spef }

set taps [list $root]
set inst $root
for {set level 0} {$level < 4} {incr level} {
    set driver [driver_of_net [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend taps $driver
    set inst $driver
}

set tree_vt [string range [lindex $tree_vt_list 0] 0 end-2]
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_$tree_vt] port_root]
set port_net [odb::dbNet_create $block port_clock]
$port_net setSigType CLOCK
set first_tap [lindex $taps 0]
[$port_root findITerm A] connect [[$first_tap findITerm Y] getNet]
[$port_root findITerm Y] connect $port_net
lassign [$first_tap getLocation] x y
$port_root setLocation [expr {$x + round(2.0 * $dbu)}] $y
$port_root setPlacementStatus PLACED
foreach inst $late_insts {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $port_net
}
clock_tree_synthesis -clk_nets port_clock -root_buf BUFx24_ASAP7_75t_$tree_vt \
    -buf_list [list BUFx12_ASAP7_75t_$tree_vt BUFx16f_ASAP7_75t_$tree_vt] -apply_ndr none \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 -dont_use_dummy_load
global_connect
set branch_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} { incr branch_cells }
}
puts "port: [llength $late_insts] port registers on port_clock, $branch_cells new cells in its tree"

# The tap
# Each tap on the trunk moves the branch by its own arrival at each corner.
# The tap is the one that keeps every port register, moved or not, nearest
# the mean at both corners; of taps within 1 ps of that, the one that puts
# the moved registers' mean nearest the mean at SS. The estimate of the
# tree's own branches held to 0.5 ps, but the new tree, routed through the
# finished layout, came 55.6 ps later on average than its estimate at SS,
# its registers at +63 ps against the mean at SS and +52 ps at FF from
# clkbuf_regs_0_clk_core (lane_port_5). The moved registers are expected
# that much later: 55.6 ps at SS, and 11 ps less at FF, the estimate's own
# difference between the corners being left out.
set routing_allowance {slow 55.6 fast 44.6}
proc corner_arrivals {pin_name} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    set times {}
    foreach corner {slow fast} {
        dict set times $corner [sta::time_sta_ui [dict get [dict get $found clk_core] $corner]]
    }
    return $times
}
read_mixed_parasitics
set moved {}
foreach inst $late_insts { dict set moved [$inst getName] 1 }
lassign [::clock_arrival::measure clk_core] name pins means
set offsets {}
dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} continue
    set row [dict exists $moved [$inst getName]]
    foreach corner {slow fast} {
        lappend row [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
    }
    lappend offsets $row
}
set first_times [corner_arrivals [$first_tap getName]/Y]
set best ""
foreach tap $taps {
    set tap_times [corner_arrivals [$tap getName]/Y]
    set worst 0.0
    set sum 0.0
    foreach row $offsets {
        lassign $row is_moved slow fast
        if {$is_moved} {
            set slow [expr {$slow + [dict get $tap_times slow] - [dict get $first_times slow] + [dict get $routing_allowance slow]}]
            set fast [expr {$fast + [dict get $tap_times fast] - [dict get $first_times fast] + [dict get $routing_allowance fast]}]
            set sum [expr {$sum + $slow}]
        }
        set worst [expr {max($worst, abs($slow), abs($fast))}]
    }
    set average [expr {$sum / [llength $late_insts]}]
    puts [format "port: from %s the moved registers are expected %+.1f ps from the mean at SS on average, every port register within %.1f ps at SS and FF" \
        [$tap getName] $average $worst]
    if {$best eq "" || $worst < $best_worst - 1.0 || ($worst <= $best_worst + 1.0 && abs($average) < abs($best_average))} {
        set best $tap
        set best_worst $worst
        set best_average $average
    }
}
if {$best ne $first_tap} {
    [$port_root findITerm A] disconnect
    [$port_root findITerm A] connect [[$best findITerm Y] getNet]
    lassign [$best getLocation] x y
    $port_root setLocation [expr {$x + round(2.0 * $dbu)}] $y
    read_mixed_parasitics
}
puts [format "port: tap %s, every port register expected within %.1f ps of the mean once routed" [$best getName] $best_worst]
report_port_spread "port: port registers on their branch, new nets estimated" $registers
report_corner_slack "port: new nets estimated, before repair"
if {$best_worst > 47.05} { error "port: a port register is expected [format %.1f $best_worst] ps from the mean" }

# legalize
# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# route
set after [net_pins]
set dropped 0
dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr dropped
}
global_route -end_incremental -congestion_report_file $out_dir/reports/port_congestion.rpt
puts "port: $dropped nets rerouted"
route_round_once port
save_stage port
