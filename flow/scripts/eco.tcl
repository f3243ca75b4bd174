# Timing ECO on the routed layout
source [file dirname [info script]]/corners.tcl
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "final"}]
open_corners $start
source [file dirname [info script]]/clock_nets.tcl

# Repair reads the extracted parasitics of the routed nets; placement
# estimates on the routed layout stop it (EST-0104). With ECO_SPEF_DIR set,
# they are the sign-off run's own extraction of each corner (SS.spef,
# FF.spef), which counts the cuts' resistance.
set spef_files {}
foreach {corner kit_corner} {slow SS fast FF} {
    if {[info exists ::env(ECO_SPEF_DIR)]} {
        set spef $::env(ECO_SPEF_DIR)/$kit_corner.spef
    } else {
        set spef $out_dir/final.spef
    }
    if {![file exists $spef]} { error "eco: no $spef" }
    lappend spef_files $corner $spef
}
read_routed_sdc func $spef_files
puts "eco: parasitics [lsort -unique [dict values $spef_files]]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
file mkdir $out_dir/reports
report_corner_slack "eco: before"

# Record each signal net's pins and their places, to find the nets that
# the repair touches.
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

# Record the cells and their masters ahead of the repair, with the fillers
# out, and open the incremental global route before any edit: the resizer
# stopped with RSZ-0074 when the routes were loaded after it.
remove_fillers
file delete -force $out_dir/reports/eco_reroute.nets $out_dir/reports/eco_drc.rpt
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# port buffers
# Buffer the output ports that leave straight from logic, such as the top's
# scan outputs behind their test-mode gates, next to their pins.
if {[info exists eco_buffered_ports]} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $eco_buffered_ports [$bterm getName]]} continue
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
        }
        if {$driver ne "" && [string match BUF* [$driver getName]]} continue
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
            -buffer_name port_buffer_$count -net_name port_net_$count
        incr count
    }
    puts "eco: $count port buffers"
}

# clock pin slew
# The tree is not rebuilt after routing, so leaf nets over the slew limit
# are split here, ahead of the repair that times their new delay.
source [file dirname [info script]]/leaf_split.tcl
split_slow_leaves eco
report_corner_slack "eco: after the leaf buffers"

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

# repair
# As after the tree, setup and hold are repaired with the scan enable low.
# Slew is repaired with a margin under Liberty's 320 ps, since sign-off
# found 25 pins at 354 ps where the flow saw one (lane_signoff_2). The hold
# margin of 8 ps covers the 4 to 6 ps by which hold inside a partition
# reads worse in flat timing than alone.
repair_design -slew_margin 10 -cap_margin 10
set setup_options [expr {[info exists setup_repair_options] ? $setup_repair_options : {}}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -max_iterations 300 -verbose {*}$setup_options
# ECO_SKIP_HOLD leaves hold alone where the misses need thousands of
# buffers: at the top, 4,000 of them moved neighbours until detailed routing
# found a pin with no access point (DRT-1231).
if {[info exists ::env(ECO_SKIP_HOLD)]} {
    puts "eco: hold repair skipped"
} elseif {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 10 -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}

check_clock_gates eco

# Lock the untouched cells while legalizing, so only new and resized
# cells move.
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

# Drop the wires of every net whose pins changed or moved, and route them
# again.
set after [net_pins]
set changed 0
dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt
puts "eco: $changed nets rerouted"

# Route the rerouted nets once in this session. A stop on a pin without an
# access point (DRT-1231), seen on nets the round did not touch (lane_eco_4),
# writes that cell's nets (its clock net only where the pin is the clock) to
# reports/eco_reroute.nets. The passes of route_pass.tcl, each in a session
# of its own, then route those nets and the nets under any marker left.
set nets_file $out_dir/reports/eco_reroute.nets
set log $out_dir/reports/eco_route.log
if {[catch {tee -file $log [list detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1]} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} { error "eco: DRT-1231 without a pin named in $log" }
    set file [open $nets_file w]
    foreach {line pin} $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "eco: no cell $name for the pin $pin" }
        set pin_term [string range $pin [expr {[string last / $pin] + 1}] end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_term} continue
            puts $file [$net getName]
        }
        puts "eco: $pin had no access point"
    }
    close $file
    puts "eco: detailed routing stopped on DRT-1231; routing goes on in a pass of its own"
}
save_stage eco
