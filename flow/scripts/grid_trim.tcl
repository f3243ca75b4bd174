# Grid sliver removal

# Remove the stubs of special wiring thinner than the layer's minimum width
# across the strap, with the vias that stand on them. With -grid_over_boundary
# the partitions' M7 straps end in a 37 nm stub at the core's north edge,
# which joins nothing but the M8 strap above and breaks M7.W.5.
proc trim_grid_slivers {layer_name min_width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($min_width * $dbu)}]
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            set stubs {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {min([$box getDX], [$box getDY]) < $limit} {
                    lappend stubs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach box [$swire getWires] {
                foreach stub $stubs {
                    lassign $stub x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "grid: removed $removed shapes under [expr {$limit / double($dbu)}] um on $layer_name"
    return $removed
}
