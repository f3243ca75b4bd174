# pusch_combiner clock trees, partition trunk and timing repair
source [file dirname [info script]]/../scripts/corners.tcl
source [file dirname [info script]]/../scripts/clock_nets.tcl
open_corners place
read_mode_sdc func
set_wire_rc -clock {*}$clock_wire_rc

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set vt [string range [lindex $vt_list 0] 0 end-2]
set block [ord::get_db_block]
set db [ord::get_db]

# Place a cell at a point, kept inside the core.
proc place_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# tie cells
foreach tie_vt $vt_list {
    set suffix [string range $tie_vt 0 end-2]
    foreach port [list TIELOx1_ASAP7_75t_$suffix/L TIEHIx1_ASAP7_75t_$suffix/H] {
        repair_tie_fanout -separation 1.0 $port
    }
}

# Free the kept clock gates and clamps for the tree and the repair.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept [list $inst [[$inst getMaster] getName]]
        $inst setDoNotTouch 0
    }
}
puts "cts: [llength $kept] dont_touch cells freed"

# Clone the large clock gates down to groups of 64 registers: the merge's,
# distributor's and parser's gates on the root net had deep branches that
# the tree builder padded every other branch to, 350 ps of spread (run
# top_cts_1). The partitions' gates drive one pin each and stay whole.
source [file dirname [info script]]/../scripts/gates.tcl
foreach clone [split_clock_gates 64] {
    lappend kept [list $clone [[$clone getMaster] getName]]
}

# Follow a net back through buffers and inverters to a port, or return "".
proc net_port {net} {
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

# memory clock pins
# Take the memories off their clocks while the trees are built, so they get
# no macro tree of their own, and hang them on the register trees after.
set memory_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch $macro_views [$master getName]] < 0} continue
    foreach iterm [$inst getITerms] {
        if {[lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} continue
        set port [net_port [$iterm getNet]]
        if {$port eq ""} { error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not clocked from a port" }
        $iterm disconnect
        lappend memory_pins [list $iterm $port]
    }
}
puts "cts: [llength $memory_pins] memory clock pins taken off their clocks"

# partition clock gates
# Each partition's gate is fed by a trunk of its own from the clk_core pin,
# so the partitions' clocks can arrive ahead of the top's registers by the
# latency inside the partitions.
set core_net [[$block findBTerm clk_core] getNet]
set partition_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set net [[$inst findITerm clk_core] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is not clocked through a clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $core_net} { error "cts: [$gate getName] is not on the clk_core pin" }
    $clock_pin disconnect
    lappend partition_gates [list $inst $gate]
}
puts "cts: [llength $partition_gates] partition clock gates set apart for the trunk"

# Stand each partition's gate beside the partition's clock pin: placed by
# its enable's logic, the gate of u_lane0 stood 200 um from the pin and
# drove that wire alone, 350 ps after the inner partitions' (run top_cts_3).
foreach item $partition_gates {
    lassign $item partition gate
    lassign [[$partition findITerm clk_core] getAvgXY] found x y
    place_near $gate $x [expr {$y - [ord::microns_to_dbu 8.0]}]
}

# Move each partition's gate to the tree's threshold voltage at a drive
# that takes the partition's clock pin directly, and keep it there.
set tree_vt [string range [lindex $vt_list end] 0 end-2]
foreach item $partition_gates {
    set gate [lindex $item 1]
    set gate_master ICGx3_ASAP7_75t_$tree_vt
    $gate swapMaster [$db findMaster $gate_master]
    set index [lsearch -index 0 $kept $gate]
    if {$index < 0} { error "cts: [$gate getName] is not among the kept cells" }
    lset kept $index [list $gate $gate_master]
}

# trunk
# Repeaters of BUFx24 at the tree's threshold voltage, trunk_step apart, run
# from the pin north to the gates' row and east along the south strip to
# the middle of the four gates. There the trunk splits into a west and an
# east half, each ending at a buffer beside each of its two gates. Every
# trunk net takes the wide rule on M6 and M7 (see the specification's
# clocking section for the spacing).
set trunk_step [ord::microns_to_dbu $trunk_step_um]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_$tree_vt]
# The deck forbids an even multiple of a layer's minimum width on M6 and M7
# (M6.W.3, M7.W.3: 54 markers on the trunk in top_signoff_9), so the trunk
# is three times as wide. The technology LEF's spacing table then asks
# 72 nm beside it, more than double spacing (64 nm), which the router
# honoured in place of the table (sign-off's routing check, top_signoff_10:
# a tap net's wire 64 nm from core_trunk_1 on M6), so the rule spaces at
# three times the minimum (96 nm).
create_ndr -name clock_trunk -spacing {M6:M7 *3} -width {M6:M7 *3}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_index 0
set trunk_points {}
proc trunk_buffer {input_net x y} {
    global block trunk_master trunk_index trunk_rule trunk_points
    set buffer [odb::dbInst_create $block $trunk_master core_trunk_buffer_$trunk_index]
    set net [odb::dbNet_create $block core_trunk_$trunk_index]
    $net setSigType CLOCK
    $net setNonDefaultRule $trunk_rule
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    place_near $buffer $x $y
    lappend trunk_points [list $net $x $y]
    incr trunk_index
    return $net
}

# Place buffers every trunk_step along a straight run, the last at its end.
proc trunk_run {net x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set hops [expr {max(1, int(ceil(double($length) / $::trunk_step)))}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set fraction [expr {double($hop) / $hops}]
        set net [trunk_buffer $net [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    return $net
}

set gate_points {}
foreach item $partition_gates {
    lassign [[[lindex $item 1] findITerm CLK] getAvgXY] found x y
    lappend gate_points [list $x $y [lindex $item 1]]
}
set gate_points [lsort -real -index 0 $gate_points]
set trunk_y [expr {[lindex $gate_points 0 1] - [ord::microns_to_dbu 4.0]}]
set west_x [expr {([lindex $gate_points 0 0] + [lindex $gate_points 1 0]) / 2}]
set east_x [expr {([lindex $gate_points 2 0] + [lindex $gate_points 3 0]) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]

# Put a strong buffer at the pin, so the port's driver sees one short net.
set root_net [trunk_buffer $core_net $pin_x $pin_y]
set register_pins {}
foreach iterm [$core_net getITerms] {
    if {[string match core_trunk_buffer_* [[$iterm getInst] getName]]} continue
    lappend register_pins $iterm
}
set net [trunk_run $root_net $pin_x $pin_y $pin_x $trunk_y]
set middle_net [trunk_run $net $pin_x $trunk_y $middle_x $trunk_y]
foreach {half_x first last} [list $west_x 0 1 $east_x 2 3] {
    set half_net [trunk_run $middle_net $middle_x $trunk_y $half_x $trunk_y]
    foreach index [list $first $last] {
        lassign [lindex $gate_points $index] x y gate
        set gate_net [trunk_run $half_net $half_x $trunk_y $x $trunk_y]
        [$gate findITerm CLK] connect $gate_net
    }
}

# The gates drive the partitions' clock pins.
foreach item $partition_gates {
    lassign $item partition gate
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    $gated setNonDefaultRule $trunk_rule
}
puts "cts: trunk of $trunk_index buffers from the clk_core pin to the partition gates"

# taps
# Every other clk_core sink of the top hangs on a tap buffer beside the
# nearest trunk buffer, so each region's tree starts from the trunk near it
# instead of from one delayed root. The top's clock gates take a tap of
# their own there, since their registers sit a gate and a tree below the
# leaves, up to 130 ps after the registers of a shared tap (run top_cts_c).
set tap_master [$db findMaster BUFx16f_ASAP7_75t_$tree_vt]
set tap_sinks {}
foreach iterm $register_pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "cts: [[$iterm getInst] getName] has no location" }
    set best 0
    set best_distance 1e12
    set index 0
    foreach point $trunk_points {
        lassign $point net point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    # The links' stage gates take their enables from the distributor, up to
    # 600 um away. Clocked with the other gates they missed setup by 104 ps
    # (run top_cts_d), and on the register taps they pulled those taps'
    # own registers 85 ps early (run top_cts_e), so they take a tap of
    # their own, balanced link_gate_skew_ps late.
    set cell [$iterm getInst]
    set kind registers
    if {[string match ICG* [[$cell getMaster] getName]]} {
        set kind [expr {[string match g_link* [$cell getName]] ? "links" : "gates"}]
    }
    dict lappend tap_sinks ${best}_$kind $iterm
}
set tap_nets {}
set tap_inputs {}
dict for {index iterms} $tap_sinks {
    lassign [lindex $trunk_points [lindex [split $index _] 0]] trunk_net x y
    set buffer [odb::dbInst_create $block $tap_master core_tap_buffer_$index]
    set net [odb::dbNet_create $block core_tap_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    place_near $buffer $x [expr {$y - [ord::microns_to_dbu 3.0]}]
    dict set tap_nets $net $index
    dict set tap_inputs $index [$buffer findITerm A]
}
puts "cts: [dict size $tap_nets] taps on the trunk for the top's [llength $register_pins] clk_core sinks"

# clk_fe root buffer at its pin
set fe_net [[$block findBTerm clk_fe] getNet]
set fe_box [[lindex [[$block findBTerm clk_fe] getBPins] 0] getBBox]
set fe_buffer [odb::dbInst_create $block $trunk_master clk_fe_root_buffer]
set fe_root [odb::dbNet_create $block clk_fe_root]
$fe_root setSigType CLOCK
foreach iterm [$fe_net getITerms] { $iterm disconnect; $iterm connect $fe_root }
[$fe_buffer findITerm A] connect $fe_net
[$fe_buffer findITerm Y] connect $fe_root
place_near $fe_buffer [$fe_box xMax] [$fe_box yMin]

# register trees
# Only the listed nets get trees: the taps, clk_fe's root and the outputs
# of the top's own clock gates. The trunk and the partition gates' outputs
# stay as built.
set tree_nets [concat [lmap net [dict keys $tap_nets] {$net getName}] [list [$fe_root getName]]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -index 1 $partition_gates $inst] >= 0} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
repair_clock_inverters
# Leaf clusters of at most 50 um and buffers 100 um apart on the branches:
# with 80 um clusters and the default spacing, leaf nets reached registers
# 170 um away through long-wire buffers (runs top_cts_7 and top_cts_8).
# FLOW_CTS_ARGS replaces them for trials.
set cts_args {-sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -distance_between_buffers 100 -repair_clock_nets}
if {[info exists ::env(FLOW_CTS_ARGS)]} { set cts_args $::env(FLOW_CTS_ARGS) }
puts "cts: tree builder options $cts_args on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx16f_ASAP7_75t_$tree_vt \
    -buf_list [list BUFx12_ASAP7_75t_$tree_vt BUFx16f_ASAP7_75t_$tree_vt] \
    -apply_ndr none {*}$cts_args

# Clock the gates that the tree builder's clock-net repair cloned. A clone
# (clone_N_ and its original's name) kept the original's enables but no
# clock, which left 14 of g_link[3]'s registers unclocked in top_route_5,
# so each takes its original's clock net here.
set reconnected 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} continue
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
        error "cts: [$inst getName] has no clock"
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
        error "cts: no clocked original for [$inst getName]"
    }
    $clock_pin connect [[$original findITerm CLK] getNet]
    puts "cts: [$inst getName] clocked from [[[$original findITerm CLK] getNet] getName]"
    incr reconnected
}
puts "cts: $reconnected cloned clock gates given their clock"
check_clock_gates cts

# Collect the leaf nets of each clock's ungated register tree.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set clocks_registers 1
        }
    }
    if {$driver eq "" || !$clocks_registers} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue

    # Leave out the trunk's own repeaters. With the FIFO files under the
    # trunk's first run, one file's clock hung on the trunk 500 ps ahead of
    # the registers that feed it (top_route_9 at the tree, -113 ps).
    if {[string match core_trunk_buffer_* [[$driver getInst] getName]]
        || [[$driver getInst] getName] eq "clk_fe_root_buffer"} continue
    set port [net_port $net]
    if {$port eq ""} continue
    set points {}
    foreach iterm [$net getITerms] { lappend points [lrange [$iterm getAvgXY] 1 2] }
    lappend leaves [list $net [$driver getInst] $port $points]
}
puts "cts: [llength $leaves] ungated leaf nets"

# Give each memory clock pin a buffer of its own beside it, fed from the
# net above the nearest leaf of its own clock.
set buffer_master [$db findMaster BUFx12_ASAP7_75t_$tree_vt]
set index 0
foreach item $memory_pins {
    lassign $item iterm port
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net driver leaf_port points
        if {$leaf_port ne $port} continue
        foreach point $points {
            lassign $point leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no register leaf of $port for [[$iterm getInst] getName]" }
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set offset [ord::microns_to_dbu 3.0]
    set box [[$iterm getInst] getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        place_near $buffer [expr {$x + $offset}] $y
    } else {
        place_near $buffer [expr {$x - $offset - [$buffer_master getWidth]}] $y
    }
    puts [format "cts: %s/%s on %s, %.1f um from the nearest leaf pin" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $port [ord::dbu_to_microns $best_distance]]
    incr index
}

detailed_placement
save_stage cts_tree
estimate_parasitics -placement
read_built_sdc func
estimate_parasitics -placement

# Read the partition's mean register arrival at a corner (slow or fast),
# which its views record, or else, at the slow corner, the middle of its
# earliest and latest clock pin.
proc partition_latency {{corner slow}} {
    set recorded [views_folder $::partition_master]/${::partition_master}_${corner}_latency.txt
    if {[file exists $recorded]} {
        set file [open $recorded]
        set latency [string trim [read $file]]
        close $file
        return $latency
    }
    if {$corner ne "slow"} { error "cts: no $recorded" }
    set file [open [views_folder $::partition_master]/${::partition_master}_slow.lib]
    set text [read $file]
    close $file
    set values {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> latency]} {
            error "cts: no ${side}_clock_tree_path in the partition's slow view"
        }
        lappend values $latency
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Mean arrival at the partitions' registers at a corner: the gate outputs'
# arrival plus the partition's own latency from its view.
proc partition_arrival {{corner slow}} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach item $::partition_gates {
        set pin [sta::find_pin "[[lindex $item 0] getName]/clk_core"]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr {$total + [sta::time_sta_ui [dict get $found clk_core $corner]]}]
    }
    return [expr {$total / [llength $::partition_gates] + [partition_latency $corner]}]
}

# Follow a clock pin up through buffers and gates to its tap. Returns the
# tap and the first clock gate on the way, or an empty list.
proc pin_tap {pin_name} {
    set block [ord::get_db_block]
    set parts [split $pin_name /]
    set name [join [lrange $parts 0 end-1] /]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { return {} }
    set net [[$inst findITerm [lindex $parts end]] getNet]
    set gate ""
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::tap_nets $net]} { return [list [dict get $::tap_nets $net] $gate] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
            if {$gate eq "" && $input ne "NULL"} { set gate $cell }
        }
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# Mean arrival of the registers under each tap at a corner, in ps.
proc tap_means {{corner slow}} {
    set sums {}
    set latencies [::clock_arrival::latencies]
    dict for {pin corners} [dict get $latencies clk_core] {
        set found [pin_tap [get_full_name $pin]]
        if {![llength $found]} continue
        dict lappend sums [lindex $found 0] [expr {[dict get $corners $corner] * 1e12}]
    }
    set means {}
    dict for {tap values} $sums {
        dict set means $tap [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    }
    return $means
}

# balance
# Delay each tap behind the trunk until the mean arrival of its registers
# matches the partitions' registers. The delay buffers are of the trunk's
# threshold voltage, whose delay scales between the corners more like the
# trunk's and the partitions' SLVT trees than LVT's does.
set delay_master [$db findMaster BUFx4f_ASAP7_75t_$tree_vt]
set delays 0
set tap_chains {}
proc add_tap_delay {tap count} {
    global block delay_master delays tap_inputs tap_chains
    set input [dict get $tap_inputs $tap]
    lassign [[$input getInst] getLocation] x y
    for {set added 0} {$added < $count} {incr added} {
        set trunk_net [$input getNet]
        set buffer [odb::dbInst_create $block $delay_master core_delay_buffer_$delays]
        set net [odb::dbNet_create $block core_delay_$delays]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $trunk_net
        [$buffer findITerm Y] connect $net
        place_near $buffer [expr {$x - [ord::microns_to_dbu 2.0] * (1 + $added % 10)}] \
            [expr {$y - [ord::microns_to_dbu 1.0] * (1 + $added / 10)}]
        set input [$buffer findITerm A]
        dict set tap_chains $tap [linsert [expr {[dict exists $tap_chains $tap] ? [dict get $tap_chains $tap] : {}}] 0 $buffer]
        incr delays
    }
    dict set tap_inputs $tap $input
}

# Take the first count buffers off a tap's chain, nearest the trunk first.
proc remove_tap_delay {tap count} {
    global tap_inputs tap_chains
    for {set removed 0} {$removed < $count} {incr removed} {
        set chain [expr {[dict exists $tap_chains $tap] ? [dict get $tap_chains $tap] : {}}]
        if {![llength $chain]} return
        set buffer [lindex $chain 0]
        set trunk_net [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { error "cts: delay buffer [$buffer getName] drives [llength $loads] pins" }
        odb::dbInst_destroy $buffer
        set load [lindex $loads 0]
        $load disconnect
        $load connect $trunk_net
        odb::dbNet_destroy $net
        dict set tap_chains $tap [lrange $chain 1 end]
        dict set tap_inputs $tap $load
    }
}

# The target of a tap: the partitions' mean, later for the links' gates
# (by the same share of the mean at the fast corner).
proc tap_target {tap target {corner slow}} {
    if {![string match *_links $tap]} { return $target }
    if {$corner eq "slow"} { return [expr {$target + $::link_gate_skew_ps}] }
    return [expr {$target + $::link_gate_skew_ps * $target / $::slow_target}]
}

# First pass on the placement's estimate: one trial buffer measures a
# buffer's delay at both corners, and every tap then takes the count that
# brings it to the slow target.
set target [partition_arrival slow]
set slow_target $target
set means [tap_means slow]
set fast_means [tap_means fast]
set step 0.0
set fast_step 0.0
set trial ""
dict for {tap mean} $means {
    if {$mean >= [tap_target $tap $target] - 10.0} continue
    add_tap_delay $tap 1
    estimate_parasitics -placement
    set step [expr {[dict get [tap_means slow] $tap] - $mean}]
    set fast_step [expr {[dict get [tap_means fast] $tap] - [dict get $fast_means $tap]}]
    set trial $tap
    break
}
if {$trial ne ""} {
    if {$step <= 1.0 || $fast_step <= 0.5} { error "cts: a delay buffer adds only $step ps (slow), $fast_step ps (fast)" }
    puts [format "cts: a delay buffer adds %.1f ps at the slow corner, %.1f ps at the fast" $step $fast_step]
    dict for {tap mean} $means {
        set count [expr {int(([tap_target $tap $target] - $mean) / $step + 0.5)}]
        if {$tap eq $trial} { incr count -1 }
        if {$count > 0} { add_tap_delay $tap $count }
    }
}

# Gates on one tap
# The tree builder builds each gate's tree alone and leaves the gates of one
# tap unbalanced against each other: in top_signoff_6 the west FIFOs' head
# registers sat 45 ps before their tap's mean at FF and the distributor's
# data registers 69 ps after theirs, whose hold misses (-45.0 ps at FF on
# 319 endpoints) and the 30-buffer chain of the FIFOs' tap followed from
# it. So each pass also delays every gate of a tap with two or more gates
# behind a chain at its clock pin until its registers meet the tap's latest
# gate, at both corners as the taps are, and each tap's chain then allows
# for the delay that its gates' chains add.
set gate_chains {}
set gate_delays 0

# Mean arrival of the registers behind each clock gate, with the gate's tap
# and register count: {gate {tap count slow fast}}.
proc gate_means {} {
    set sums {}
    set latencies [::clock_arrival::latencies]
    dict for {pin corners} [dict get $latencies clk_core] {
        set found [pin_tap [get_full_name $pin]]
        if {[llength $found] != 2 || [lindex $found 1] eq ""} continue
        lassign $found tap gate
        dict lappend sums $gate [list $tap [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
    }
    set means {}
    dict for {gate values} $sums {
        set slow [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]]] / [llength $values]}]
        set fast [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap value $values {lindex $value 2}]]] / [llength $values]}]
        dict set means $gate [list [lindex $values 0 0] [llength $values] $slow $fast]
    }
    return $means
}

# Put count delay buffers between a gate's clock pin and its net, or take
# count off (negative), nearest the tap first.
proc change_gate_delay {gate count} {
    global block delay_master gate_chains gate_delays
    set chain [expr {[dict exists $gate_chains $gate] ? [dict get $gate_chains $gate] : {}}]
    set pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set added 0} {$added < $count} {incr added} {
        set above [$pin getNet]
        set buffer [odb::dbInst_create $block $delay_master gate_delay_buffer_$gate_delays]
        set net [odb::dbNet_create $block gate_delay_$gate_delays]
        $net setSigType CLOCK
        $pin disconnect
        $pin connect $net
        [$buffer findITerm A] connect $above
        [$buffer findITerm Y] connect $net
        place_near $buffer [expr {$x - [ord::microns_to_dbu 1.5] * (1 + [llength $chain] % 8)}] \
            [expr {$y + [ord::microns_to_dbu 1.0] * (1 + [llength $chain] / 8)}]
        set pin [$buffer findITerm A]
        set chain [linsert $chain 0 $buffer]
        incr gate_delays
    }
    for {set removed 0} {$removed < -$count && [llength $chain]} {incr removed} {
        set buffer [lindex $chain 0]
        set above [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { error "cts: gate delay buffer [$buffer getName] drives [llength $loads] pins" }
        odb::dbInst_destroy $buffer
        set load [lindex $loads 0]
        $load disconnect
        $load connect $above
        odb::dbNet_destroy $net
        set chain [lrange $chain 1 end]
    }
    dict set gate_chains $gate $chain
}

# Set each gate's chain against the latest gate of its tap. Returns the
# change of each tap's mean that the new chains give, {tap {slow fast}},
# and the number of buffers changed.
proc balance_gates {pass} {
    global step fast_step gate_chains
    set means [gate_means]
    set latest {}
    set gates_of {}
    dict for {gate item} $means {
        lassign $item tap count slow fast
        dict lappend gates_of $tap $gate
        if {![dict exists $latest $tap] || $slow > [lindex [dict get $latest $tap] 0]} {
            dict set latest $tap [list $slow $fast]
        }
    }
    set shifts {}
    set changed 0
    set worst_before 0.0
    set worst_after 0.0
    dict for {tap gates} $gates_of {
        if {[llength $gates] < 2} continue
        lassign [dict get $latest $tap] slow_reference fast_reference
        set registers 0
        set slow_shift 0.0
        set fast_shift 0.0
        foreach gate $gates {
            lassign [dict get $means $gate] tap count slow fast
            set slow_error [expr {$slow - $slow_reference}]
            set fast_error [expr {$fast - $fast_reference}]
            set length [expr {[dict exists $gate_chains $gate] ? [llength [dict get $gate_chains $gate]] : 0}]
            set best 0
            set best_error [expr {max(abs($slow_error), abs($fast_error))}]
            set worst_before [expr {max($worst_before, $best_error)}]
            for {set change [expr {-$length}]} {$change <= 20} {incr change} {
                set error [expr {max(abs($slow_error + $change * $step), abs($fast_error + $change * $fast_step))}]
                if {$error < $best_error - 0.01} {
                    set best $change
                    set best_error $error
                }
            }
            set worst_after [expr {max($worst_after, $best_error)}]
            if {$best != 0} {
                change_gate_delay $gate $best
                incr changed [expr {abs($best)}]
            }
            incr registers $count
            set slow_shift [expr {$slow_shift + $best * $step * $count}]
            set fast_shift [expr {$fast_shift + $best * $fast_step * $count}]
        }
        dict set shifts $tap [list [expr {$slow_shift / $registers}] [expr {$fast_shift / $registers}]]
    }
    puts [format "cts: pass %d gates within %.1f ps of their tap's latest gate, was %.1f; %d buffers changed" \
        $pass $worst_after $worst_before $changed]
    return [list $shifts $changed]
}

# Then passes on the global routes: the placement's estimate of the tree's
# nets, as wide upper wires, put the top's registers 126 ps later on average
# once routed, spread over 279 ps against 126 (top_cts_f against
# top_route_5). Each pass routes the whole top globally, reads both corners
# and sets each tap's chain to the count that leaves the smaller of its two
# corners' errors against the partitions' mean (the chains' cells scale
# between the corners unlike the wire-heavy trunk, so one count cannot meet
# both; the slow corner alone left hold at -138.5 ps at the fast corner in
# top_route_5).
proc balance_on_routes {pass} {
    global step fast_step tap_chains slow_target gate_chains
    detailed_placement
    route_globally -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
    set slow [partition_arrival slow]
    set fast [partition_arrival fast]
    set slow_target $slow
    set fast_means [tap_means fast]
    set slow_means [tap_means slow]
    lassign [balance_gates $pass] shifts added
    set removed 0
    dict for {tap mean} $slow_means {
        set slow_shift 0.0
        set fast_shift 0.0
        if {[dict exists $shifts $tap]} { lassign [dict get $shifts $tap] slow_shift fast_shift }
        set slow_error [expr {$mean + $slow_shift - [tap_target $tap $slow slow]}]
        set fast_error [expr {[dict get $fast_means $tap] + $fast_shift - [tap_target $tap $fast fast]}]
        set length [expr {[dict exists $tap_chains $tap] ? [llength [dict get $tap_chains $tap]] : 0}]
        set best 0
        set best_error 1e9
        for {set change [expr {-$length}]} {$change <= 40} {incr change} {
            set error [expr {max(abs($slow_error + $change * $step), abs($fast_error + $change * $fast_step))}]
            if {$error < $best_error - 0.01} {
                set best $change
                set best_error $error
            }
        }
        puts [format "cts: pass %d tap %s at %.1f ps slow, %.1f ps fast against %.1f and %.1f; %+d buffers" \
            $pass $tap $mean [dict get $fast_means $tap] [tap_target $tap $slow slow] [tap_target $tap $fast fast] $best]
        if {$best > 0} {
            add_tap_delay $tap $best
            incr added $best
        } elseif {$best < 0} {
            remove_tap_delay $tap [expr {-$best}]
            incr removed [expr {-$best}]
        }
    }
    puts "cts: pass $pass on the global routes added $added and removed $removed delay buffers"
    return [expr {$added + $removed}]
}
set passes [expr {[info exists ::env(FLOW_CTS_ROUTE_PASSES)] ? $::env(FLOW_CTS_ROUTE_PASSES) : 4}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    if {[balance_on_routes $pass] == 0} break
}

detailed_placement
route_globally -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set target [partition_arrival slow]
set fast_target [partition_arrival fast]
set means [tap_means slow]
set fast_means [tap_means fast]
dict for {tap mean} $means {
    puts [format "cts: tap %s at %.1f ps slow, %.1f ps fast against %.1f and %.1f (global routes)" $tap $mean \
        [dict get $fast_means $tap] [tap_target $tap $target slow] [tap_target $tap $fast_target fast]]
}
puts [format "cts: partition registers at %.1f ps slow, %.1f ps fast (global routes)" $target $fast_target]
puts [format "cts: %d delay buffers on the taps, %.1f ps a buffer" [::tcl::mathop::+ 0 {*}[lmap {tap chain} $tap_chains {llength $chain}]] $step]
puts [format "cts: %d delay buffers before the gates" [::tcl::mathop::+ 0 {*}[lmap {gate chain} $gate_chains {llength $chain}]]]
set final_gates [gate_means]
set spreads {}
dict for {gate item} $final_gates {
    lassign $item tap count slow fast
    dict lappend spreads $tap $slow
}
dict for {tap values} $spreads {
    if {[llength $values] < 2} continue
    puts [format "cts: tap %s gates' means %.1f to %.1f ps slow (global routes)" $tap \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
report_insertion "cts: tree on global routes" clk_core
report_insertion "cts: tree on global routes" clk_fe
report_corner_slack "cts: tree on global routes"
if {[info exists ::env(FLOW_CTS_TREE_ONLY)] && $::env(FLOW_CTS_TREE_ONLY)} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/trial_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/trial_hold.rpt
    save_stage cts_trial
    exit 0
}

# repair
# As in the partition: the scan inputs' hold checks hold in every mode, so
# setup and hold are repaired with the scan enable held low.
# The repair reads the placement's estimate, whose clock wire is the wide
# trunk's, and the routing stage repairs again on the global routes. On the
# global routes of the balance the resizer stopped on parasitics it had not
# estimated (EST-0104).
estimate_parasitics -placement
set test_access [get_ports {test_mode scan_en}]
unset_case_analysis $test_access
repair_design
set_case_analysis 0 $test_access
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 500 -verbose {*}$setup_repair_options
repair_timing -hold -hold_margin 12 -max_buffer_percent 40 -verbose
check_clock_gates cts

# Tie the supply pins of every new cell while none is kept: global_connect
# skips dont_touch instances.
global_connect

# restore and keep
set restored 0
foreach item $kept {
    lassign $item inst master
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        incr restored
    }
    $inst setDoNotTouch 1
}
puts "cts: [llength $kept] dont_touch cells kept, $restored restored"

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
report_insertion "cts: repaired" clk_core
report_insertion "cts: repaired" clk_fe
puts [format "cts: partition registers at %.1f ps slow, %.1f ps fast" [partition_arrival slow] [partition_arrival fast]]
report_corner_slack "cts: repaired"
report_design_area
report_cells cts


# Tie the new buffers' supply pins.
global_connect
save_stage cts
