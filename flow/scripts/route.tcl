# Global and detailed routing
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_nets.tcl
open_corners cts
read_built_sdc func

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $out_dir/reports
file mkdir $reports

# Free the kept clock gates and clamps for the repair, as after the tree:
# the resizer stops on a buffer it cannot put ahead of a kept pin
# (RSZ-3006). Connect their supply pins meanwhile, which global_connect
# skips on dont_touch instances (ODB-0383).
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept [list $inst [[$inst getMaster] getName]]
        $inst setDoNotTouch 0
    }
}
global_connect

# global route
# The router stops with an error while any edge overflows, which ends the
# stage before detailed routing.
route_globally -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt
puts "route: global route without overflow"

# global route timing
estimate_parasitics -global_routing
report_corner_slack "route: global"

# Repair on the global routes, as after the tree: slew and capacitance
# with the test inputs free, then setup and hold with the scan enable held
# low. The lane's tree stage left three report pins at 0.338 ns of slew
# and 55 shift paths short of hold that nothing repaired after it (run
# lane_route_1). Each repair is legalized and its nets routed again.
proc legalize_and_reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}
set test_access [get_ports {test_mode scan_en}]
unset_case_analysis $test_access
repair_design
set_case_analysis 0 $test_access
legalize_and_reroute
estimate_parasitics -global_routing
set setup_options [expr {[info exists setup_repair_options] ? $setup_repair_options : {}}]
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 300 -verbose {*}$setup_options
# Hold repair is bounded by its buffer count, since -max_iterations does
# not bound it: at the top it spent 40 minutes on an endpoint whose setup
# leaves no room for delay (u_distributor/beat_data, runs top_route_1 and
# top_route_2). What it leaves goes to the ECO stage.
if {[catch {repair_timing -hold -hold_margin 12 -max_buffer_percent 1 -verbose} message]} {
    puts "route: hold repair stopped: $message"
}
legalize_and_reroute
estimate_parasitics -global_routing
report_corner_slack "route: repaired"
check_clock_gates route

# Put back any master the resizer changed, and keep the cells again.
set restored 0
foreach item $kept {
    lassign $item inst master
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
    $inst setDoNotTouch 1
}
puts "route: [llength $kept] dont_touch cells kept, $restored restored"
global_connect
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/route_electrical.rpt

# antennas
set antenna_nets [check_antennas -report_file $reports/route_antenna_global.rpt]
puts "route: $antenna_nets nets over the antenna ratio at global route"
if {$antenna_nets} {
    repair_antennas -iterations 5
    check_placement -verbose
}

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out_dir/route_maze.log \
    -drc_report_iter_step 10 -verbose 1
puts "route: detailed route took [expr {([clock seconds] - $start) / 60}] min"

# Count the markers that the router left.
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $report
}
puts "route: $violations DRC violations after detailed route"
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antenna_nets nets over the antenna ratio"
if {![design_is_routed -verbose]} {
    error "route: nets left unrouted"
}

report_design_area
save_stage route
