# Floorplan and scan check

set problems 0
proc fail {message} {
    global problems
    incr problems
    puts "check: FAIL $message"
}
proc pass {message} { puts "check: ok   $message" }
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc run_checks {} {
    global env problems

    # Run from the project root with CHECK_LEVEL set to a level, and
    # optionally CHECK_INPUT naming a placed .odb or a .def.
    set level $env(CHECK_LEVEL)
    set root [pwd]
    set input [expr {[info exists env(CHECK_INPUT)] ? $env(CHECK_INPUT) : "build/flow/$level/place.odb"}]
    if {$level ni {combiner_lane pusch_combiner}} { error "unknown level '$level'" }
    if {![file exists $input]} { error "no placed design at $input" }
    source $root/flow/$level/settings.tcl
    set platform $env(FLOW_HOME)/platforms/asap7

    # design
    if {[file extension $input] eq ".def"} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt $vt_list { read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef }
        foreach macro $macro_views { read_lef $platform/lef/$macro.lef }
        foreach view $block_views { read_lef $root/build/flow/$view/views/$view.lef }
        read_def $input
    } else {
        read_db $input
    }
    puts "check: reading $input for $level"
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]

    # routing layers in the flow settings
    set top_layer [dict get {combiner_lane M6 pusch_combiner M7} $level]
    expect {$max_routing_layer eq $top_layer} "signal routing ends on $max_routing_layer (expected $top_layer)"
    expect {$min_routing_layer eq "M2"} "signal routing starts on $min_routing_layer"
    if {$level eq "pusch_combiner"} {
        expect {$power_layers eq {M8 M9}} "M8 and M9 are for power only ($power_layers)"
    }
    set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
    set limit [lsearch $layer_order $top_layer]
    set supply_limit [lsearch $layer_order [expr {$level eq "combiner_lane" ? "M6" : "M9"}]]
    set above 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[lsearch $layer_order [[$box getTechLayer] getName]] > $supply_limit} { incr above }
            }
        }
    }
    expect {$above == 0} "no supply wire above [lindex $layer_order $supply_limit] ($above found)"

    # utilization: cells, taps and macros over the core
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set box [$inst getBBox]
        set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    set ceiling [dict get {combiner_lane 65.0 pusch_combiner 65.0} $level]
    expect {$utilization <= $ceiling} [format "utilization %.1f%% (at most %.0f%%)" $utilization $ceiling]

    # outline
    set width [um [$die dx]]
    set height [um [$die dy]]
    lassign [dict get {combiner_lane {190 170} pusch_combiner {840 280}} $level] plan_width plan_height
    expect {abs($width - $plan_width) <= 2 && abs($height - $plan_height) <= 2} \
        [format "die %.2f x %.2f um (plan %d x %d)" $width $height $plan_width $plan_height]

    # macros: orientation, grid, halos
    set site_width 0.054
    set row_height 0.27
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set orientation [$inst getOrient]
        lassign [$inst getLocation] x y
        expect {$orientation in {R0 MY}} "$name is $orientation"
        set column [expr {(double($x) - [$core xMin]) / [ord::microns_to_dbu $site_width]}]
        set row [expr {(double($y) - [$core yMin]) / [ord::microns_to_dbu $row_height]}]
        expect {abs($column - round($column)) < 1e-6 && abs($row - round($row)) < 1e-6} \
            [format "%s on the placement grid at (%.3f, %.3f)" $name [um $x] [um $y]]
        expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
    }

    # Each macro has a placement blockage over its halo, and no cell
    # stands in the halo.
    set halo [ord::microns_to_dbu $macro_halo]
    foreach inst $macros {
        set box [$inst getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
                && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set covered 1 }
        }
        expect {$covered} "[$inst getName] has a halo of $macro_halo um"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
                && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                incr intruders
            }
        }
    }
    expect {$intruders == 0} "no cell inside a macro halo ($intruders found)"

    # Rows beside a macro are at least the minimum width.
    set short 0
    set reach [expr {$halo + [ord::microns_to_dbu 0.5]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box dx]] >= $row_min_width} continue
        foreach macro $macros {
            set area [$macro getBBox]
            if {[$box xMax] >= [$area xMin] - $reach && [$box xMin] <= [$area xMax] + $reach
                && [$box yMax] >= [$area yMin] - $reach && [$box yMin] <= [$area yMax] + $reach} {
                incr short
                break
            }
        }
    }
    expect {$short == 0} "no row under $row_min_width um beside a macro ($short found)"

    # level-specific macro placement
    if {$level eq "combiner_lane"} {
        set banks [lsort -real -index 0 [lmap inst $macros {
            list [um [lindex [$inst getLocation] 0]] $inst
        }]]
        expect {[llength $banks] == 4} "four banks ([llength $banks] found)"
        set tops [lsort -unique [lmap item $banks { [[lindex $item 1] getBBox] yMax }]]
        expect {[llength $tops] == 1 && [um [$core yMax]] - [um [lindex $tops 0]] < 3.0} "banks in one row at the north edge"
        set orientations [lmap item $banks { [lindex $item 1] getOrient }]
        expect {$orientations eq {MY R0 MY R0}} "banks face each other in pairs, west to east: $orientations"
        foreach pair {{0 1} {2 3}} {
            lassign $pair west east
            set east_edge [[[lindex $banks $east 1] getBBox] xMin]
            set west_edge [[[lindex $banks $west 1] getBBox] xMax]
            set channel [um [expr {$east_edge - $west_edge}]]
            expect {$channel >= 15.0 && $channel <= 25.0} [format "pair channel %.2f um" $channel]
        }
    } else {
        # The south strip ends where the partitions begin.
        set strip_top [um [$die yMax]]
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq "combiner_lane"} {
                set strip_top [expr {min($strip_top, [um [[$inst getBBox] yMin]])}]
            }
        }
        set partitions {}
        foreach inst $macros {
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            set box [$inst getBBox]
            switch $master {
                combiner_lane {
                    lappend partitions [um $x]
                    expect {[um [$core yMax]] - [um [$box yMax]] < 3.0} "partition [$inst getName] at the north edge"
                }
                fakeregfile_64x64 {
                    expect {[um [$box xMax]] <= 25.0} "FIFO [$inst getName] at the west edge"

                    # Its pins face 10 um of open core, a partition channel's width.
                    set reach [ord::microns_to_dbu 10.0]
                    if {[$inst getOrient] eq "MY"} {
                        set near [$box xMax]
                        set far [expr {$near + $reach}]
                    } else {
                        set far [$box xMin]
                        set near [expr {$far - $reach}]
                    }
                    set facing {}
                    if {$near < [$core xMin] || $far > [$core xMax]} { lappend facing "the core edge" }
                    foreach other $macros {
                        set area [$other getBBox]
                        if {$other ne $inst && [$area xMax] > $near && [$area xMin] < $far
                            && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
                            lappend facing [$other getName]
                        }
                    }
                    set note [expr {[llength $facing] ? " (faces [join $facing {, }])" : ""}]
                    expect {![llength $facing]} "FIFO [$inst getName] pins face 10 um of open core$note"
                }
                default {
                    set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
                    expect {abs($middle - $width / 2) <= 50.0 && [um [$box yMax]] <= $strip_top} \
                        "memory [$inst getName] in the middle of the south strip"
                }
            }
        }
        set partitions [lsort -real $partitions]
        expect {[llength $partitions] == 4} "four partitions ([llength $partitions] found)"
        foreach x $partitions planned {25 225 425 625} {
            expect {$x ne "" && abs($x - $planned) <= 1.0} [format "partition at x = %s (plan %d)" $x $planned]
        }
    }

    # pins: sides and layers
    set sides {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} { fail "$name is not placed"; continue }
        set box [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} { set side south
        } elseif {[$box yMax] == [$die yMax]} { set side north
        } elseif {[$box xMin] == [$die xMin]} { set side west
        } elseif {[$box xMax] == [$die xMax]} { set side east
        } else { set side inside }
        if {$level eq "combiner_lane"} {
            set want {south {M5}}
        } elseif {[string match s_axis_* $name] || $name eq "clk_fe"} {
            set want {west {M4 M6}}
        } elseif {[string match m_axis_* $name]} {
            set want {east {M4 M6}}
        } else {
            set want {south {M5}}
        }
        lassign $want want_side want_layers
        if {$side ne $want_side || $layer ni $want_layers} {
            fail "$name on the $side edge on $layer (expected $want_side on $want_layers)"
        }
        if {$level eq "pusch_combiner" && $name eq "clk_core"} {
            expect {[um $x] <= 50.0} [format "clk_core at the southwest corner (x = %.2f)" [um $x]]
        }
        dict incr sides "$side/$layer"
    }
    pass "pins by side and layer: $sides"

    # scan chains
    check_chains $block $level $scan_chains
}

# Follow a net through buffers and inverters to its source: port:NAME, the
# driving instance, or nothing.
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return [list inst $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        lassign [net_source $net] kind object
        if {$kind eq "port"} { return $object }
        if {$kind ne "inst" || ![string match ICG* [[$object getMaster] getName]]} { return "" }
        set net [[$object findITerm CLK] getNet]
    }
}

# The scan inputs and outputs that a net reaches through buffers.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                # the top's test-mode gate ahead of scan_out
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list inst $inst]
            }
        }
    }
    return $found
}

# {parent index last} of a synchronizer stage: a flop stage[i] in an
# instance that holds only stage flops, at least two. Empty otherwise.
proc sync_stage {parents inst} {
    set name [$inst getName]
    set slash [string last / $name]
    set parent [string range $name 0 $slash]
    set indices {}
    foreach leaf [dict get $parents $parent] {
        if {![regexp {^stage\\\[([0-9]+)\\\]} $leaf -> found]} { return {} }
        lappend indices $found
    }
    if {[llength $indices] < 2} { return {} }
    regexp {^stage\\\[([0-9]+)\\\]} [string range $name [expr {$slash + 1}] end] -> index
    return [list $parent $index [tcl::mathfunc::max {*}$indices]]
}

proc check_chains {block level scan_chains} {
    set flops {}
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { dict set flops [$inst getName] $inst }
        if {[regexp {^DFF} $master]} { incr plain }
    }
    expect {$plain == 0} "every flop has its scan twin ($plain plain flops)"
    set parents {}
    dict for {name inst} $flops {
        set slash [string last / $name]
        dict lappend parents [string range $name 0 $slash] [string range $name [expr {$slash + 1}] end]
    }
    set expected 0
    dict for {clock indices} $scan_chains { incr expected [llength $indices] }

    set visited {}
    set chains 0
    dict for {clock indices} $scan_chains {
        foreach index $indices {
            set port [$block findBTerm "scan_in\[$index\]"]
            if {$port eq "NULL"} { fail "no port scan_in\[$index\]"; continue }
            set net [$port getNet]
            set members {}
            set end ""
            while 1 {
                set loads [scan_loads $net]
                if {[llength $loads] != 1} {
                    fail "chain $index forks or breaks after [llength $members] flops ([llength $loads] scan loads)"
                    break
                }
                lassign [lindex $loads 0] kind object
                if {$kind eq "port"} { set end $object; break }
                if {[dict exists $visited [$object getName]]} {
                    fail "chain $index meets [$object getName] twice"
                    break
                }
                dict set visited [$object getName] 1
                lappend members $object
                set net [[$object findITerm QN] getNet]
            }
            if {$end eq ""} continue
            incr chains
            expect {$end eq "scan_out\[$index\]"} "chain $index runs from scan_in\[$index\] to $end"
            set domains [lsort -unique [lmap inst $members {clock_root $inst}]]
            expect {$domains eq [list $clock]} "chain $index: [llength $members] flops, clocks {$domains}"

            # Each synchronizer stage but the last is followed by its next stage.
            set loose 0
            set stages 0
            foreach inst $members next [lrange $members 1 end] {
                set stage [sync_stage $parents $inst]
                if {$stage eq ""} continue
                incr stages
                lassign $stage parent position last
                if {$position == $last} continue
                set following [expr {$next eq "" ? "" : [sync_stage $parents $next]}]
                if {$following eq "" || [lindex $following 0] ne $parent
                    || [lindex $following 1] != $position + 1} { incr loose }
            }
            expect {$loose == 0} "chain $index: $stages synchronizer stages, none followed by a foreign flop ($loose are)"
        }
    }
    expect {$chains == $expected} "$chains of $expected chains traced"
    expect {[dict size $visited] == [dict size $flops]} "[dict size $visited] of [dict size $flops] scan flops on a chain"

    # every shift enable reaches scan_en
    set loose 0
    dict for {name inst} $flops {
        lassign [net_source [[$inst findITerm SE] getNet]] kind object
        if {$kind ne "port" || $object ne "scan_en"} { incr loose }
    }
    expect {$loose == 0} "every SE pin on scan_en ($loose not)"
}

if {[catch run_checks message]} {
    puts "check: FAIL $message"
    incr problems
}
if {$problems} {
    puts "CHECK FLOORPLAN FAIL: $problems problems"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
