# A routing pass of an ECO or closing round, in an openroad session of its
# own.
#
# The round's stage (ROUTE_STAGE: eco or close) routes its rerouted nets once
# in its own session. If the router stopped there on a pin without an access
# point (DRT-1231), the stage wrote the nets to drop in
# reports/STAGE_reroute.nets and saved its layout unrouted. Routing again
# in that same session is not done: after such a stop, the router of
# lane_mend_3's ECO round left 2,693 markers that 60 later iterations never
# reduced, while the same layout, its marked nets dropped and routed in a new
# session, came down to ten markers within five iterations.
#
# Each pass reads the stage's layout and drops the wires of the nets that
# the file names and of every net under a marker of the last route
# (reports/STAGE_drc.rpt), and routes them again. It ends with one of:
#   STAGE_route: clean              no marker and no net without wires
#   STAGE_route: route again        markers left, or a new DRT-1231 stop
# and an error for anything else. flow.mk runs up to ROUTE_PASSES passes.
source [file dirname [info script]]/corners.tcl
set stage $::env(ROUTE_STAGE)
set pass $::env(ROUTE_PASS)
set label "${stage}_route"
open_corners $stage
source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]
set reports $out_dir/reports
set nets_file $reports/${stage}_reroute.nets
set drc_file $reports/${stage}_drc.rpt

proc find_named {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} { set found [$block find$kind [string map {\\ {}} $name]] }
    return $found
}

# The markers of the last route, and whether that route ended.
proc marker_nets {drc_file} {
    set file [open $drc_file]
    set text [read $file]
    close $file
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set names $name 1
    }
    return [list [regexp -all {violation type:} $text] [dict keys $names]]
}

proc unrouted_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    return $unrouted
}

set names {}
set markers 0
if {[file exists $nets_file]} {
    set file [open $nets_file]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} { dict set names $name 1 }
    }
    close $file
    puts "$label: pass $pass, [dict size $names] nets from the router's stop on DRT-1231"
}
if {[file exists $drc_file]} {
    lassign [marker_nets $drc_file] markers marked
    foreach name $marked { dict set names $name 1 }
    puts "$label: pass $pass, $markers markers on [llength $marked] nets from the last route"
} elseif {![file exists $nets_file]} {
    error "$label: neither $drc_file nor $nets_file: the stage's route left no account"
}
set unrouted [unrouted_nets $block]

if {$markers == 0 && ![dict size $names] && ![llength $unrouted]} {
    puts "$label: pass $pass, nothing to route"
} else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -start_incremental
    set dropped 0
    foreach name [dict keys $names] {
        set net [find_named Net $name]
        if {$net eq "NULL"} { error "$label: no net $name" }
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    global_route -end_incremental
    puts "$label: pass $pass, wires of $dropped nets dropped, [llength $unrouted] nets had none"
    file delete -force $nets_file $drc_file
    set log $reports/${stage}_route_pass_$pass.log
    set start [clock seconds]
    if {[catch {tee -file $log [list detailed_route -output_drc $drc_file -verbose 1]} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        set file [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins]} { error "$label: DRT-1231 without a pin named in $log" }
        # The cell's nets go to the next pass, its clock net only where the
        # pin is the clock; the layout stays as this pass read it.
        set file [open $nets_file w]
        foreach name [dict keys $names] { puts $file $name }
        foreach {line pin} $pins {
            set inst [find_named Inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} { error "$label: no cell for the pin $pin" }
            set pin_term [string range $pin [expr {[string last / $pin] + 1}] end]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_term} continue
                puts $file [$net getName]
            }
            puts "$label: pass $pass, $pin had no access point"
        }
        close $file
        puts "$label: route again"
        exit 0
    }
    puts "$label: pass $pass took [expr {([clock seconds] - $start) / 60}] min"
    lassign [marker_nets $drc_file] markers marked
    set unrouted [unrouted_nets $block]
    if {[llength $unrouted]} {
        error "$label: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
    }
    if {$markers} {
        save_stage $stage
        puts "$label: pass $pass left $markers markers on [llength $marked] nets"
        puts "$label: route again"
        exit 0
    }
}

# Clean: the finishing stage that follows extracts and times the result.
save_stage $stage
puts "$label: clean"
