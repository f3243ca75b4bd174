# Clock leaf split
# A leaf net whose registers are spread out runs long on the lower metals,
# and its far pins exceed the clock slew limit (255 ps at TT on one top
# leaf in top_signoff_8, 70 ps on a partition leaf after the RTL mends).
# Each such net's sinks are split into groups of at most 20 um, each behind
# a leaf buffer of the tree's own kind at its centre, so every sink of the
# net keeps the same added delay. Slews are read at the slow corner, which
# the flow's sessions load, against sign-off's limit at the typical one.
proc split_slow_leaves {prefix} {
    global tree_vt_list
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set slew_limit 60.0
    set counts {50 0 60 0 70 0 80 0 100 0 150 0 200 0}
    set slow_nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set slew [get_property $pin slew_max]
        foreach threshold [dict keys $counts] {
            if {$slew > $threshold} { dict incr counts $threshold }
        }
        if {$slew > $slew_limit} {
            set net [$pin net]
            dict set slow_nets [get_full_name $net] $net
        }
    }
    dict for {threshold count} $counts { puts "$prefix: $count register clock pins over $threshold ps at SS" }

    set leaf_master BUFx12_ASAP7_75t_[string range [lindex $tree_vt_list 0] 0 end-2]
    set leaf_buffers 0
    dict for {name net} $slow_nets {
        set sinks {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin]
        }
        set groups 0
        while {[llength $sinks]} {
            lassign [lindex [lsort -real -index 0 $sinks] 0] seed_x seed_y
            set group {}
            set rest {}
            foreach sink $sinks {
                lassign $sink x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= 20.0} { lappend group $sink } else { lappend rest $sink }
            }
            set sinks $rest
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $group {
                set sum_x [expr {$sum_x + [lindex $sink 0]}]
                set sum_y [expr {$sum_y + [lindex $sink 1]}]
            }
            set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            insert_buffer -buffer_cell $leaf_master -load_pins [lmap sink $group {lindex $sink 2}] \
                -location $location -buffer_name ${prefix}_leaf_$leaf_buffers -net_name ${prefix}_leaf_net_$leaf_buffers
            [[sta::sta_to_db_pin [lindex $group 0 2]] getNet] setSigType CLOCK
            incr leaf_buffers
            incr groups
        }
        puts "$prefix: $name split into $groups groups"
    }
    puts "$prefix: $leaf_buffers leaf buffers on [dict size $slow_nets] clock nets"
    return $leaf_buffers
}
