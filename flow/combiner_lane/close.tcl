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
# input port and the first register whose worst path has less than 10 ps
# of setup at SS is removed, and the hold repair below puts back what the
# registers' clock needs. Where the tree puts the port registers at the
# mean (lane_mend_4), the input paths' hold buffers serve the input
# budgets and stay.
set hold_setup_ps 10.0
set hold_kept 0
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
                set buffer_slack [get_property [get_pins [$inst getName]/Y] slack_max]
                if {[string is double -strict $buffer_slack] && $buffer_slack < $hold_setup_ps} {
                    dict set hold_buffers [$inst getName] 1
                } elseif {![dict exists $hold_buffers [$inst getName]]} {
                    incr hold_kept
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set front $next
}
puts "close: [dict size $hold_buffers] hold buffers on the input ports' paths under $hold_setup_ps ps of setup, $hold_kept kept"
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

# bank clock delay buffers
# The tree stage gives each bank as many delay buffers as the chains above
# it lost (flow/scripts/cts.tcl), of the tree's BUFx24, stacked in the
# core's top rows beside the bank's clock pin. On lane_mend_5's routed
# layout sign-off read a static drop of 0.62% on VDD and 0.82% on VSS
# (limit 0.4%) at those stacks of four. Each becomes a BUFx4 of the same
# Vt in place, which on that layout's extraction put the banks' clock 8.6
# to 9.9 ps earlier at SS and 13.8 to 15.2 ps earlier at FF; the repairs
# below time that. The cells keep their places, so their nets are routed
# again below.
set bank_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[string range [lindex $tree_vt_list 0] 0 end-2]]
set bank_delay_nets {}
foreach inst [$block getInsts] {
    if {![string match bank_clock_buffer_*_delay_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq [$bank_delay_master getName]} continue
    $inst swapMaster $bank_delay_master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set bank_delay_nets [$net getName] 1 }
    }
}
puts "close: [dict size $bank_delay_nets] nets of the banks' clock delay buffers, now [$bank_delay_master getName]"
report_corner_slack "close: with them"

# repair
# As in the ECO round: slew with a margin under Liberty's 320 ps, setup to
# 10 ps, and hold with a margin of 8 ps for flat timing at the top.
repair_design -slew_margin 10 -cap_margin 10

# useful skew
# A register under the setup margin of 10 ps takes its clock later through
# up to three buffers in a row on its clock pin, where the paths that it
# launches keep 10 ps of setup and a port register's clock stays within
# 40 ps of the mean at both corners (sign-off's bar is 47.05 ps). The BIST
# result register, behind the 512-bit compare of the banks' read data, was
# such an endpoint in every layout of this RTL (lane_mend_3: -29.9 ps at
# SS; lane_mend_4 at the tree stage: -17.0 ps). Each buffer is the fastest
# that brings the endpoint 5 ps over the margin, else the slowest that
# fits, and the next one follows while the endpoint stays short. This
# comes ahead of the setup repair, which times the nets it changes on
# their global routes: in lane_mend_4's closing round the repair alone
# brought that endpoint from -15.6 ps to +10.0 ps and the routed round
# read -25.7 ps; in lane_mend_5's, one hold buffer on its clock pin
# (26.1 ps at SS) and the repair read +10.1 ps and the routed round
# -26.5 ps. A buffer on the clock pin leaves the data path's wires as
# they are, and its delay held within 3 ps once routed.
proc clock_arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $found clk_core $corner]]
}
proc skew_endpoints {registers margin} {
    set block [ord::get_db_block]
    # On lane_mend_5's routed layout a BUFx2 of RVT gave 22.5 to 25.1 ps at
    # SS; the hold buffers of one stage go further.
    set delays {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
        HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
    set skewed 0
    set buffers 0
    # Up to three buffers in a row on one clock pin.
    set skew_stages 3
    # The path ends go stale once the netlist changes: take the registers
    # and their slack first.
    set shorts {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -slack_max $margin -scenes slow] {
        set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        lappend shorts [list $inst [sta::time_sta_ui [$path_end slack]]]
    }
    foreach item $shorts {
        lassign $item inst slack
        set name [$inst getName]
        set clock_pin [get_pins $name/CLK]
        set leaf [[$inst findITerm CLK] getNet]
        lassign [::clock_arrival::measure clk_core] clock pins means
        set window {}
        foreach corner {slow fast} {
            if {[dict exists $registers $name]} {
                dict set window $corner [expr {[sta::time_sta_ui [dict get $means $corner]] + 40.0 - [clock_arrival_ps $clock_pin $corner]}]
            } else {
                dict set window $corner 1e6
            }
        }
        set outputs {1e6}
        foreach pin [get_pins $name/Q*] {
            set output_slack [get_property $pin slack_max]
            if {[string is double -strict $output_slack] && abs($output_slack) < 1e6} {
                lappend outputs $output_slack
            }
        }
        set room [expr {min([tcl::mathfunc::min {*}$outputs] - 10.0, [dict get $window slow], [dict get $window fast])}]
        if {$room < 5.0} {
            puts [format "close: %s short by %.1f ps, no room for a later clock (%.1f ps)" $name [expr {-$slack}] $room]
            continue
        }
        lassign [$inst getLocation] x y
        set before [clock_arrival_ps $clock_pin slow]
        set before_fast [clock_arrival_ps $clock_pin fast]
        set need [expr {$margin - $slack + 5.0}]
        set stages {}
        set added 0.0
        set added_fast 0.0
        while {$added < $need && [llength $stages] < $skew_stages} {
            set feed [[$inst findITerm CLK] getNet]
            insert_buffer -buffer_cell [lindex $delays 0] -net [get_nets [$feed getName]] -load_pins $clock_pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name skew_$buffers -net_name skew_net_$buffers
            # insert_buffer appends numbers to the names it is given
            set skew_net [[$inst findITerm CLK] getNet]
            set cell ""
            foreach iterm [$skew_net getITerms] {
                if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
            }
            if {$skew_net eq $feed || $cell eq ""} { error "close: insert_buffer put no buffer on $name/CLK" }
            $skew_net setSigType CLOCK
            set chosen ""
            foreach delay_master $delays {
                $cell swapMaster [[ord::get_db] findMaster $delay_master]
                set total [expr {[clock_arrival_ps $clock_pin slow] - $before}]
                set total_fast [expr {[clock_arrival_ps $clock_pin fast] - $before_fast}]
                if {$total > $room || $total_fast > [dict get $window fast]} break
                set chosen [list $delay_master $total $total_fast]
                if {$total >= $need} break
            }
            if {$chosen eq ""} {
                set clock_iterm [$inst findITerm CLK]
                $clock_iterm disconnect
                $clock_iterm connect $feed
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $skew_net
                break
            }
            $cell swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
            lassign $chosen master added added_fast
            lappend stages $master
            incr buffers
        }
        if {![llength $stages]} {
            puts [format "close: %s short by %.1f ps, no buffer fits its room of %.1f ps" $name [expr {-$slack}] $room]
            continue
        }
        puts [format "close: %s short by %.1f ps, clocked %.1f ps later at SS (%.1f ps at FF) through %s" \
            $name [expr {-$slack}] $added $added_fast [join $stages ", "]]
        incr skewed
    }
    return $skewed
}
set skewed [skew_endpoints $registers 10.0]
puts "close: $skewed registers clocked later"
report_corner_slack "close: skewed"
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
    if {[dict exists $before $name] && [dict get $before $name] eq $items && ![dict exists $bank_delay_nets $name]} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr dropped
}
global_route -end_incremental -congestion_report_file $out_dir/reports/close_congestion.rpt
puts "close: $dropped nets rerouted"
route_round_once close
save_stage close
