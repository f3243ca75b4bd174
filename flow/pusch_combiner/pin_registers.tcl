# Partition interface cells beside the partition pins
#
# The links' capture registers stood where their loads pulled them, up to
# 630 ps of wire from the partition's output pins (run top_signoff_3), and
# moved after global placement they were already behind its buffers (trial
# top_place_5). Each cell that drives a partition input, each clamp on a
# partition output and each register behind a clamp is set under its pin
# before global placement and held there (FIRM), and the caller releases
# them for detailed placement.
set block [ord::get_db_block]
set moved 0
set registers_behind 0
set at_ports 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne $partition_master} continue
    set edge [[$partition getBBox] yMin]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue

        # Skip nets shared with another partition or a port.
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        set shared 0
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $partition} continue
            if {[[$cell getMaster] isBlock]} { set shared 1 }
            if {[$other isOutputSignal]} { set driver $cell } else { lappend loads $cell }
        }
        if {$shared} continue

        if {[$iterm isInputSignal]} {
            # the register or cell that drives a partition input
            if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} continue

            # A port's input buffer stays at its port. Held under the
            # partition pin, it left the port's own driver, which the flow
            # cannot size, to drive the whole wire: scan_in[13] took
            # 121.9 ps from its port to lane 3's pin, 165 um away, and
            # missed setup by 15.4 ps (run checks_11). At the port, the
            # buffer drives that wire and repair can size it.
            set port_net "NULL"
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set buffer_input [$driver findITerm A]
                if {$buffer_input ne "NULL"} { set port_net [$buffer_input getNet] }
            }
            if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1} {
                set port_pin [[lindex [$port_net getBTerms] 0] getBBox]
                set core [$block getCoreArea]
                set width [[$driver getMaster] getWidth]
                set height [[$driver getMaster] getHeight]
                set port_x [expr {min(max(([$port_pin xMin] + [$port_pin xMax]) / 2 - $width / 2, [$core xMin]),
                                      [$core xMax] - $width)}]
                set port_y [expr {min(max(([$port_pin yMin] + [$port_pin yMax]) / 2 - $height / 2, [$core yMin]),
                                      [$core yMax] - $height)}]
                if {![$driver isFixed]} {
                    $driver setLocation $port_x $port_y
                    $driver setPlacementStatus FIRM
                    lappend pinned $driver
                    incr at_ports
                }
                continue
            }
            set cells [list $driver]
            # Synthesis leaves the QN flops' inverter between the register
            # and the pin. Holding the inverter alone left the register
            # where its other pins pulled it: g_link[3]'s input registers
            # stood 260 to 450 um west of their partition, and its second
            # stage gate's 39 clock pins spread over 215 um (top_route_6,
            # the 240.7 ps clock-pin slew and the -56.2 ps setup of
            # top_signoff_6). So the register behind an inverter or buffer
            # is held under the pin as well.
            set master [[$driver getMaster] getName]
            if {[string match INV* $master] || [string match BUF* $master]} {
                foreach input [$driver getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    foreach source [[$input getNet] getITerms] {
                        if {![$source isOutputSignal]} continue
                        set register [$source getInst]
                        if {[[$register getMaster] isSequential] && ![string match ICG* [[$register getMaster] getName]]} {
                            lappend cells $register
                            incr registers_behind
                        }
                    }
                }
            }
        } else {
            # the clamp on a partition output, and the registers it feeds
            if {[llength $loads] != 1} continue
            set clamp [lindex $loads 0]
            set cells [list $clamp]
            foreach output [$clamp getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    if {[[[$load getInst] getMaster] isSequential]} { lappend cells [$load getInst] }
                }
            }
        }
        set row 0
        foreach placed $cells {
            if {[$placed isFixed]} continue
            $placed setLocation $x [expr {$edge - [ord::microns_to_dbu [expr {2.0 + 2.0 * $row}]]}]
            $placed setPlacementStatus FIRM
            lappend pinned $placed
            incr row
            incr moved
        }
    }
}
puts "global: $moved interface cells held under the partition pins, $registers_behind of them registers behind an inverter or buffer"
puts "global: $at_ports input buffers of ports that feed a partition pin held at their ports"

# link mid stages
# Each link's middle registers (first_*, out_* and rpt_*) lie on a chain
# between a register far away and one held at a partition pin, so any point
# on the way costs the same wire and the placer spread them along it: in
# top_route_7, g_link[3]'s first stage spanned x 59 to 538 um and
# g_link[0]'s output stage 332 to 768 um, which gave the -43.8 ps setup
# misses on both halves and the 255 ps clock-pin slew of their gates'
# leaves. A placement by wirelength alone finds their sources and loads, and
# each stage is then held as one block at the middle of its chain.
global_placement -density $place_density -skip_initial_place
puts "global: placement by wirelength for the link stages done"

proc chain_ends {register} {
    set source {}
    set loads {}
    foreach iterm [$register getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D"} {
            # walk back through inverters and buffers to the first other cell
            for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver $other }
                }
                if {$driver eq ""} break
                set source [lrange [$driver getAvgXY] 1 2]
                set master [[[$driver getInst] getMaster] getName]
                if {![string match INV* $master] && ![string match BUF* $master]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                # the scan chain's next flop is no load of the chain
                if {[$other isOutputSignal] || [[$other getMTerm] getName] eq "SI"} continue
                set cell [$other getInst]
                set master [[$cell getMaster] getName]
                # look through the inverter or buffer behind a QN pin
                if {[string match INV* $master] || [string match BUF* $master]} {
                    foreach output [$cell getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} continue
                            lappend loads [lrange [$load getAvgXY] 1 2]
                        }
                    }
                } else {
                    lappend loads [lrange [$other getAvgXY] 1 2]
                }
            }
        }
    }
    if {$source eq {} || ![llength $loads]} { return {} }
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
    }
    set count [llength $loads]
    return [list [expr {([lindex $source 0] + $x / $count) / 2}] [expr {([lindex $source 1] + $y / $count) / 2}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set stages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {![regexp {^g_link\\?\[(\d+)\\?\]\.u_link/(first|out|rpt)_} [$inst getName] -> link stage]} continue
    dict lappend stages "$link $stage" $inst
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Find the always-on south strip, from the core's south edge to the halo
# under the partitions.
set strip_bottom [[$block getCoreArea] yMin]
set strip_top [[$block getCoreArea] yMax]
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne $partition_master} continue
    set strip_top [expr {min($strip_top, [[$partition getBBox] yMin] - [ord::microns_to_dbu $macro_halo])}]
}

# Keep the blocks out of the strip's top 20 um, where the clock trunk and the
# tap gates run. With a link block beside it the router took the trunk's
# middle net 65 um off its line and the clock came 41 ps later
# (top_clock_trace).
set strip_top [expr {$strip_top - [ord::microns_to_dbu 20.0]}]
puts [format "global: link stages kept in the south strip, y %.1f to %.1f um" \
    [ord::dbu_to_microns $strip_bottom] [ord::dbu_to_microns $strip_top]]

set held 0
dict for {key registers} $stages {
    set xs {}
    set ys {}
    foreach register $registers {
        set middle [chain_ends $register]
        if {$middle eq {}} continue
        lappend xs [lindex $middle 0]
        lappend ys [lindex $middle 1]
    }
    if {![llength $xs]} { error "global: no chain ends for link stage $key" }
    set centre_x [median $xs]
    set centre_y [median $ys]

    # Stand the stage as a block of columns, two rows apart, centred there.
    set columns [expr {int(ceil(sqrt([llength $registers])))}]
    set width [expr {[[[lindex $registers 0] getMaster] getWidth] + [ord::microns_to_dbu 0.2]}]
    set left [expr {int($centre_x - $columns * $width / 2)}]
    set bottom [expr {int($centre_y - $columns * $row_height)}]

    # Clamp the block into the south strip. The middle of a chain that ends
    # under a partition pin can lie over the partition: g_link[3]'s output
    # stage was centred at y = 121.4 um, over u_lane3, and legalization then
    # moved it off.
    set rows [expr {([llength $registers] + $columns - 1) / $columns}]
    set height [expr {(2 * $rows - 1) * $row_height}]
    set clamped [expr {max($strip_bottom, min($bottom, $strip_top - $height))}]
    set note ""
    if {$clamped != $bottom} {
        set note [format ", clamped from y = %.1f um" [ord::dbu_to_microns [expr {int($centre_y)}]]]
        set bottom $clamped
        set centre_y [expr {$bottom + $columns * $row_height}]
    }
    set index 0
    foreach register $registers {
        set x [expr {$left + ($index % $columns) * $width}]
        set y [expr {$bottom + ($index / $columns) * 2 * $row_height}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend pinned $register
        incr index
        incr held
    }
    puts [format "global: link %s stage %s, %d registers held at (%.1f, %.1f) um%s" {*}$key [llength $registers] \
        [ord::dbu_to_microns [expr {int($centre_x)}]] [ord::dbu_to_microns [expr {int($centre_y)}]] $note]
}
puts "global: $held link stage registers held"

# scan chains on the held stages
source [file dirname [info script]]/restitch.tcl
