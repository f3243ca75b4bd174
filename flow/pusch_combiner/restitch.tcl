# Scan chains stitched again on the placed link stages
#
# scan.tcl stitches the chains on a rough placement, before the link stages
# are held as blocks, so the chains crossed between links once the stages
# had moved: top_route_8 missed hold on g_link[2] lane_in_sym[3] QN to
# g_link[3] first_sym[3] SI, and setup by 52 ps on g_link[2] out_data[59] to
# g_link[0] capture_out_data[55] SI. Each clock's chains are cut and walked
# again on the present locations, from the same scan_in nets into the same
# scan_out gates.

# Follow chain INDEX from scan_in through the port buffer, flop by flop, to
# its scan_out gate. Returns the net on the first SI pin and the flops, and
# fails where the chain forks or breaks.
proc scan_walk {block index} {
    set gate [$block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} { error "global: no scan_out_gate_$index" }
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set start ""
    set flops {}
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($inst eq $gate && $pin eq "A")} {
                lappend loads [list $pin $inst]
            } elseif {![llength $flops] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend loads [list buffer $inst]
            }
        }
        if {[llength $loads] != 1} {
            error "global: scan chain $index forks or breaks after [llength $flops] flops\
                ([llength $loads] scan loads on [$net getName])"
        }
        lassign [lindex $loads 0] pin inst
        if {$pin eq "A"} break
        if {$pin eq "buffer"} {
            set net [[$inst findITerm Y] getNet]
            continue
        }
        if {![llength $flops]} { set start $net }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return [list $start $flops]
}

# Longest QN to SI hop in um, its two flops, and the hop total
proc scan_hops {flops} {
    set longest 0.0
    set total 0.0
    set ends {}
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        lassign [[$from findITerm QN] getAvgXY] found from_x from_y
        lassign [[$to findITerm SI] getAvgXY] found to_x to_y
        set hop [ord::dbu_to_microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]]
        set total [expr {$total + $hop}]
        if {$hop > $longest} {
            set longest $hop
            set ends [list [$from getName] [$to getName]]
        }
    }
    return [list $longest {*}$ends $total]
}

proc report_chain {label index clock flops} {
    lassign [scan_hops $flops] longest from to total
    puts [format "global: scan chain %d on %s %s, %d flops, hops %.0f um, longest %.1f um (%s QN to %s SI)" \
        $index $clock $label [llength $flops] $total $longest $from $to]
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Walk a stripe north on its west half and back south on its east half, in
# bands of the given height that alternate direction. This is order_stripe
# of scan.tcl, copied because that file is shared with the signed-off
# partition and must not change.
proc order_stripe {units band} {
    set xs {}
    foreach unit $units { lappend xs [lindex [unit_location $unit] 0] }
    set xs [lsort -real $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set ordered {}
    foreach half {west east} {
        set rows {}
        foreach unit $units {
            lassign [unit_location $unit] x y
            if {($half eq "west") != ($x < $middle)} continue
            dict lappend rows [expr {int($y / $band)}] [list $x $y $unit]
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$half eq "east"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -real -index 0 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            set flip [expr {!$flip}]
            foreach item $row { lappend ordered [lindex $item 2] }
        }
    }
    return $ordered
}

# Group synchronizer stages into units, as scan.tcl does
proc scan_units {flops} {
    set by_parent {}
    foreach inst $flops {
        set name [$inst getName]
        dict lappend by_parent [string range $name 0 [string last / $name]] $inst
    }
    set units {}
    set grouped {}
    dict for {parent members} $by_parent {
        set stages {}
        foreach inst $members {
            if {[regexp {/stage\\\[([0-9]+)\\\][^/]*$} [$inst getName] -> index]} { lappend stages [list $index $inst] }
        }
        if {[llength $stages] < 2 || [llength $stages] != [llength $members]} continue
        set unit [lmap item [lsort -integer -index 0 $stages] {lindex $item 1}]
        foreach inst $unit { dict set grouped $inst 1 }
        lappend units $unit
    }
    foreach inst $flops {
        if {![dict exists $grouped $inst]} { lappend units [list $inst] }
    }
    return $units
}

# Fail unless each synchronizer's stages follow each other in one chain
proc check_units {units chains} {
    set place {}
    dict for {index flops} $chains {
        set position 0
        foreach inst $flops { dict set place $inst [list $index [incr position]] }
    }
    foreach unit $units {
        lassign [dict get $place [lindex $unit 0]] index first
        set position $first
        foreach inst [lrange $unit 1 end] {
            if {[dict get $place $inst] ne [list $index [incr position]]} {
                error "global: synchronizer [[lindex $unit 0] getName] is split in chain $index"
            }
        }
    }
}

# Read the chains as scan.tcl stitched them
set old_chains {}
set starts {}
dict for {clock indices} $scan_chains {
    foreach index $indices {
        lassign [scan_walk $block $index] start flops
        dict set starts $index $start
        dict set old_chains $index $flops
        report_chain before $index $clock $flops
    }
}

set new_chains {}
dict for {clock indices} $scan_chains {
    set flops {}
    foreach index $indices { lappend flops {*}[dict get $old_chains $index] }
    set units [scan_units $flops]
    set total [llength $flops]

    # Cut the clock's flops into stripes of equal count, west to east
    set members [lmap unit $units { list {*}[unit_location $unit] $unit }]
    set stripes {}
    set stripe {}
    set count 0
    foreach item [lsort -real -index 0 $members] {
        lappend stripe [lindex $item 2]
        incr count [llength [lindex $item 2]]
        if {[llength $stripes] < [llength $indices] - 1
            && $count >= ([llength $stripes] + 1) * $total / [llength $indices]} {
            lappend stripes $stripe
            set stripe {}
        }
    }
    lappend stripes $stripe

    # Stitch each stripe from its scan_in net to its scan_out gate
    foreach index $indices stripe $stripes {
        set chain {}
        foreach unit [order_stripe $stripe 5.0] { lappend chain {*}$unit }
        set previous [dict get $starts $index]
        foreach inst $chain {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set pin [[$block findInst scan_out_gate_$index] findITerm A]
        $pin disconnect
        $pin connect $previous
        dict set new_chains $index $chain
    }
    puts "global: scan chains on $clock stitched again, $total flops"
}

# Walk the new chains from their ports and write them
set walked {}
set report [open $out_dir/scan_chains.txt w]
dict for {clock indices} $scan_chains {
    set before 0
    set after 0
    foreach index $indices {
        set flops [lindex [scan_walk $block $index] 1]
        if {$flops ne [dict get $new_chains $index]} { error "global: scan chain $index does not read back as stitched" }
        dict set walked $index $flops
        incr before [llength [dict get $old_chains $index]]
        incr after [llength $flops]
        report_chain after $index $clock $flops
        puts $report "chain $index $clock [llength $flops]"
        foreach inst $flops { puts $report "  [$inst getName]" }
    }
    if {$before != $after} { error "global: $clock chains hold $after flops, $before before" }
}
close $report

# Check the synchronizers
set all_flops {}
dict for {index flops} $walked { lappend all_flops {*}$flops }
check_units [scan_units $all_flops] $walked
puts "global: scan chains written to $out_dir/scan_chains.txt"
