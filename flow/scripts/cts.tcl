# Clock tree and timing repair
source [file dirname [info script]]/corners.tcl
open_corners place
read_mode_sdc func
set_wire_rc -clock {*}$clock_wire_rc

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set vt [string range [lindex $vt_list 0] 0 end-2]
set tree_vt [string range [lindex $vt_list end] 0 end-2]
set block [ord::get_db_block]

# tie cells
# Synthesis left single tie cells driving hundreds of buffers, far over
# the slew limit. Give every load a tie cell of its own.
foreach tie_vt $vt_list {
    set suffix [string range $tie_vt 0 end-2]
    foreach port [list TIELOx1_ASAP7_75t_$suffix/L TIEHIx1_ASAP7_75t_$suffix/H] {
        repair_tie_fanout -separation 1.0 $port
    }
}

# The clock gates and clamps are kept as instantiated (dont_touch), which
# stops the tree builder at the gates' clock pins. Free them for the tree
# and the repair, then put back any master the resizer changed.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept [list $inst [[$inst getMaster] getName]]
        $inst setDoNotTouch 0
    }
}
puts "cts: [llength $kept] dont_touch cells freed"

# Move the clock gates to the tree's threshold voltage, at their own drive,
# and keep them there.
set swapped 0
foreach index [lsearch -all -index 1 -glob $kept ICG*] {
    lassign [lindex $kept $index] inst master
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$tree_vt tree_master
    if {$tree_master eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $tree_master]
    lset kept $index [list $inst $tree_master]
    incr swapped
}
puts "cts: $swapped clock gates moved to $tree_vt"

# Take the banks off the clock while the tree is built, or the tree builder
# gives them a macro tree of their own that arrives well ahead of the
# registers. The register tree feeds them after it is built.
set clock_net [[$block findBTerm clk_core] getNet]
set bank_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
        error "cts: [$inst getName] is not clocked from clk_core"
    }
    $iterm disconnect
    lappend bank_pins $iterm
}
puts "cts: [llength $bank_pins] bank clock pins taken off the clock"

# large gates
# A gate with thousands of registers behind it has a deep tree of its own,
# and the tree builder pads every other branch to it. Hung at a leaf of the
# gates' tree, the pipeline gate's 5,011 registers set 322 ps of insertion
# (trial lane_cts_a). Each such gate is upsized here, and moved onto the
# clock pin's net once the tree is built, below.
set clock_net [[$block findBTerm clk_core] getNet]
set large_gates {}
foreach index [lsearch -all -index 1 -glob $kept ICG*] {
    set inst [lindex $kept $index 0]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] <= $large_gate_sinks} continue
    set gate_master ICGx4_ASAP7_75t_$tree_vt
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
    lset kept $index [list $inst $gate_master]
    lappend large_gates $inst
    puts "cts: [$inst getName] with [expr {[llength [$gated getITerms]] - 1}] sinks"
}

# tree
repair_clock_inverters
# Clusters of the clock gates up to 20 and 150 um wide take a level off the
# gates' tree: 235 ps of insertion against 250 ps with the default (trials
# lane_cts_g and lane_cts_c).
set cts_args {-sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 -macro_clustering_size 20 -macro_clustering_max_diameter 150 -repair_clock_nets}
if {[info exists ::env(FLOW_CTS_ARGS)]} { set cts_args $::env(FLOW_CTS_ARGS) }
puts "cts: tree builder options $cts_args"
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_$tree_vt \
    -buf_list [list BUFx12_ASAP7_75t_$tree_vt BUFx16f_ASAP7_75t_$tree_vt] \
    -apply_ndr none {*}$cts_args

# Follow a net back through buffers to the clock port. Return 0 where a
# clock gate or any other cell stands in the way.
proc reaches_clock_port {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
}

# Collect the leaf nets of the ungated register tree with their pin
# locations.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            set clocks_registers 1
        }
    }
    if {$driver eq "" || !$clocks_registers} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![reaches_clock_port $net]} continue
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    lappend leaves [list $net [$driver getInst] $points]
}
puts "cts: [llength $leaves] ungated leaf nets"

# Give each bank a buffer of its own beside its clock pin, fed from the net
# above the nearest leaf, so the bank's 25 fF pin and the wire to it load no
# register leaf and its clock arrives with the registers'.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$tree_vt]
set index 0
foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net driver points
        foreach point $points {
            lassign $point leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    set parent [[$best findITerm A] getNet]

    # Stand the buffer in the channel, off the pin edge of the bank.
    set bank [$iterm getInst]
    set box [$bank getBBox]
    set offset [ord::microns_to_dbu 3.0]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {$x + $offset}]
    } else {
        set buffer_x [expr {$x - $offset - [$buffer_master getWidth]}]
    }
    set buffer_y [expr {min($y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]

    set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
    set net [odb::dbNet_create $block bank_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, %.1f um from the nearest leaf pin" [$bank getName] \
        [$buffer getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
    incr index
}

# legalize the tree
detailed_placement
estimate_parasitics -placement

# Re-read the constraints, so the port budgets follow the built tree.
read_built_sdc func
estimate_parasitics -placement

# Slow arrival of clk_core at a pin, in ps.
proc pin_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $found clk_core slow]]
}

# Feed each large gate from the clock pin's net, and take as many of the
# tree builder's delay buffers off every padded branch as that gained.
set gained 0.0
foreach inst $large_gates {
    set clock_pin [$inst findITerm CLK]
    set before [pin_arrival $clock_pin]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    estimate_parasitics -placement
    set after [pin_arrival $clock_pin]
    puts [format "cts: %s on the clock pin's net, %.1f ps earlier" [$inst getName] [expr {$before - $after}]]
    set gained [expr {max($gained, $before - $after)}]
}
set chains {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set head 0 }
    }
    if {$head} { lappend chains $inst }
}
set removed 0
if {$gained > 0 && [llength $chains]} {
    set first [lindex $chains 0]
    set step [expr {[pin_arrival [$first findITerm Y]] - [pin_arrival [$first findITerm A]]}]
    set count [expr {int(round($gained / $step))}]
    puts [format "cts: %d delay buffer chains, %.1f ps a buffer, up to %d off each" [llength $chains] $step $count]
    foreach head $chains {
        set inst $head
        for {set taken 0} {$taken < $count && [string match delaybuf_* [$inst getName]]} {incr taken} {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            set next ""
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {$next eq ""} { set next [$iterm getInst] }
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            if {$next eq ""} break
            set inst $next
        }
    }
}
puts "cts: $removed delay buffers taken off"
estimate_parasitics -placement

# chain alignment
# The tree builder pads branches with chains of delay buffers to meet the
# large gate's tree as it hung before the move above, and trimming each
# chain by the move's gain alone left the padded branches late: the
# ungated registers, most of the port registers among them, 55 ps after
# the mean at SS, and the small gates' registers behind chains of up to
# three buffers at 330 to 354 ps against the large gate's 270 ps, which set
# the partition's latest arrival and with it the top's insertion delay and
# skew (lane_mend_3, lane_mend_4). Buffers come off the head of each chain
# until the mean of the registers below it lies nearest the mean of the
# registers below no chain. The banks keep their clock, against which
# their write paths were placed: a bank's buffer below a chain gets as many
# delay buffers ahead of it as that chain lost.
proc registers_below {net} {
    set below {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[regexp {^(BUF|ICG)} [$master getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {[$master isSequential] && ![$master isBlock]} {
                    dict set below [$load getName] 1
                }
            }
        }
        set front $next
    }
    return $below
}
proc chain_of {head} {
    set chain {}
    set inst $head
    while {[string match delaybuf_* [$inst getName]]} {
        lappend chain $inst
        set next ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        set inst $next
    }
    return $chain
}
set chain_heads {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set head 1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set head 0 }
    }
    if {$head} { lappend chain_heads $inst }
}
lassign [::clock_arrival::measure clk_core] name pins means
set arrivals {}
dict for {pin corners} $pins {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
}
set padded {}
set chain_plans {}
foreach head $chain_heads {
    set chain [chain_of $head]
    set below [registers_below [[$head findITerm Y] getNet]]
    foreach name [dict keys $below] { dict set padded $name 1 }
    lappend chain_plans [list $head $chain $below]
}
set sum 0.0
set count 0
dict for {name arrival} $arrivals {
    if {[dict exists $padded $name]} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
set target [expr {$count ? $sum / $count : [dict get $means slow]}]
puts [format "cts: %d delay buffer chains, %d registers below none at %.1f ps mean at SS" \
    [llength $chain_heads] $count [sta::time_sta_ui $target]]
set banks {}
foreach inst [$block getInsts] {
    if {![string match bank_clock_buffer_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend banks $inst $iterm [pin_arrival $iterm] }
    }
}
set bank_delays {}
set aligned 0
foreach plan $chain_plans {
    lassign $plan head chain below
    set sum 0.0
    set count 0
    dict for {name unused} $below {
        if {![dict exists $arrivals $name]} continue
        set sum [expr {$sum + [dict get $arrivals $name]}]
        incr count
    }
    if {!$count} {
        puts "cts: chain [$head getName] of [llength $chain], no register below it"
        continue
    }
    # A buffer taken off takes one buffer's delay behind the chain's head,
    # whose own delay carries the slew of the net it hangs from.
    set tail [lindex $chain end]
    if {[llength $chain] > 1} {
        set step [expr {([pin_arrival [$tail findITerm Y]] - [pin_arrival [$head findITerm Y]]) / ([llength $chain] - 1)}]
    } else {
        set step [expr {[pin_arrival [$head findITerm Y]] - [pin_arrival [$head findITerm A]]}]
    }
    set late [sta::time_sta_ui [expr {$sum / $count - $target}]]
    set off [expr {max(0, min([llength $chain], int(round($late / $step))))}]
    puts [format "cts: chain %s of %d, %d registers %.1f ps after, %.1f ps a buffer, %d off" \
        [$head getName] [llength $chain] $count $late $step $off]
    if {!$off} continue
    # banks hanging below this chain
    set bank_nets {}
    set front [list [[$head findITerm Y] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            dict set bank_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[string match BUF* [[$load getMaster] getName]]} { lappend next [[$load findITerm Y] getNet] }
            }
        }
        set front $next
    }
    foreach {bank bank_pin before} $banks {
        if {[dict exists $bank_nets [[[$bank findITerm A] getNet] getName]]} { dict incr bank_delays [$bank getName] $off }
    }
    foreach inst [lrange $chain 0 [expr {$off - 1}]] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr aligned
    }
}
if {$aligned} {
    set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$tree_vt]
    foreach {inst bank_pin before} $banks {
        if {![dict exists $bank_delays [$inst getName]]} continue
        set input [$inst findITerm A]
        set parent [$input getNet]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < [dict get $bank_delays [$inst getName]]} {incr index} {
            set delay [odb::dbInst_create $block $delay_master [$inst getName]_delay_$index]
            set net [odb::dbNet_create $block [$inst getName]_delay_net_$index]
            $net setSigType CLOCK
            [$delay findITerm A] connect $parent
            [$delay findITerm Y] connect $net
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set parent $net
        }
        $input disconnect
        $input connect $parent
    }
    estimate_parasitics -placement
    foreach {inst bank_pin before} $banks {
        puts [format "cts: %s clock at %.1f ps, %.1f ps before the alignment" \
            [[$bank_pin getInst] getName] [pin_arrival $bank_pin] $before]
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $aligned delay buffers taken off in the alignment"
report_insertion "cts: tree" clk_core
report_clock_skew -setup -digits 1
report_corner_slack "cts: tree"
if {[info exists ::env(FLOW_CTS_TREE_ONLY)] && $::env(FLOW_CTS_TREE_ONLY)} {
    save_stage cts_trial
    exit 0
}

# repair
# Setup and hold are repaired with the scan enable held low, as in the
# functional mode. The scan inputs' hold checks hold in every mode, so the
# shift paths get their hold buffers here too; with the enable free, its
# port paths to every scan flop, which no mode times, held the repair on an
# endpoint it cannot mend (run lane_route_1).
set scan_enable [get_ports scan_en]
set test_access [get_ports {test_mode scan_en}]
unset_case_analysis $test_access
repair_design
set_case_analysis 0 $test_access
# Setup repair is bounded to the worst tenth of the failing endpoints and
# 500 moves: on paths that sizing can't mend it otherwise runs for hours.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 500 -verbose
repair_timing -hold -hold_margin 12 -verbose

# restore and keep
set restored 0
foreach item $kept {
    lassign $item inst master
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
    $inst setDoNotTouch 1
}
puts "cts: [llength $kept] dont_touch cells kept, $restored restored"

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $out_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_electrical.rpt
report_clock_latency -clocks clk_core -digits 1 > $reports/cts_latency.rpt
report_insertion "cts: repaired" clk_core
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slack "cts: repaired"
unset_case_analysis $scan_enable
report_corner_slack "cts: scan enable free,"
set_case_analysis 0 $scan_enable
report_design_area
report_cells cts

# wide rule on the tree's upper levels
# Nets that feed only clock buffers and gates carry the tree's longest runs,
# so they route at double width and spacing on the layers that the settings
# name. It is assigned after the repair, since the resizer can stop on such
# nets (ODB-0445).
if {[llength $tree_ndr_layers]} {
    create_ndr -name clock_wide -spacing [list $tree_ndr_layers *2] -width [list $tree_ndr_layers *2]
    set wide_rule [$block findNonDefaultRule clock_wide]
    set wide 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set upper 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set upper 0 }
        }
        if {!$upper || !$loads} continue
        $net setNonDefaultRule $wide_rule
        incr wide
    }
    puts "cts: $wide upper tree nets on the wide rule"
}

save_stage cts
