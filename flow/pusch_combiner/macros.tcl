# pusch_combiner macro placement
source [file dirname [info script]]/../scripts/open.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

# instances of a master, by name
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    puts [format "macros: %s %s at (%.3f, %.3f)" $name $orientation \
        [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
}

proc master_size {master} {
    set master [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# partitions
# Each stands flush with the north edge of the core. Its x is a multiple of
# 0.432 um, which puts it on the sites and its M5 pins on the M5 tracks.
set partitions [instances_of $partition_master]
if {[llength $partitions] != [llength $partition_x]} {
    error "macros: expected [llength $partition_x] partitions, found [llength $partitions]"
}
lassign [master_size $partition_master] partition_width partition_height
set y [expr {$core_bottom + floor(($core_top - $partition_height - $core_bottom) / $row_height) * $row_height}]
foreach name $partitions x $partition_x {
    place $name [expr {round($x / 0.432) * 0.432}] $y R0
}

# Memories stand on y = 2.16 n, where rows and the M4 tracks of their pins meet.
proc snap_y {y} { return [expr {ceil($y / 2.16) * 2.16}] }

# FIFOs
# Stack them up the west edge in lane order, mirrored so their pins face
# the read logic to the east. A file below the partitions' halo stands
# centred under the first bump column, so its own grid reaches the VDD
# bump's M9 strap directly. The file beside u_lane0 stays at the core's
# west edge, since under the column its pins would face the partition's
# edge 0.9 um away.
set fifos [instances_of $fifo_master]
if {[llength $fifos] != 4} {
    error "macros: expected 4 FIFOs, found [llength $fifos]"
}
lassign [master_size $fifo_master] fifo_width fifo_height
set bump_column 20.0
set column_x [expr {$core_left + round(($bump_column - $fifo_width / 2 - $core_left) / $site_width) * $site_width}]
set partition_bottom [ord::dbu_to_microns [[[$block findInst [lindex $partitions 0]] getBBox] yMin]]
set y [snap_y $core_bottom]
set column_top $core_bottom
foreach name $fifos {
    if {$y + $fifo_height + $macro_halo <= $partition_bottom - $macro_halo} {
        place $name $column_x $y MY
        set column_top [expr {$y + $fifo_height + $macro_halo}]
    } else {
        place $name $core_left $y MY
    }
    set y [snap_y [expr {$y + $fifo_height + 2 * $macro_halo}]]
}

# loop state and allocation memories
# Face them across a channel in the middle of the south strip.
set state [instances_of $state_master]
set allocation [instances_of $allocation_master]
if {[llength $state] != 1 || [llength $allocation] != 1} {
    error "macros: expected one loop state and one allocation memory"
}
lassign [master_size $state_master] state_width state_height
set middle [expr {($core_left + $core_right) / 2}]
set x [expr {$middle - $memory_channel / 2 - $state_width}]
set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
set state_x $x
set x [expr {$x + $state_width + $memory_channel}]
set allocation_x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]

# Step each memory outward by whole sites until the halo edges keep 0.2 um
# clear of the core's M5 strap pairs, 0.312 um wide from 0.24 um past the
# core's edge every 5.4 um. A row that ends under a pair gets no via stack
# there (PDN-0195), and the cells at the channel's ends then hang on the
# next pair alone.
proc clear_of_straps {x width} {
    global core_left macro_halo
    foreach edge [list [expr {$x - $macro_halo}] [expr {$x + $width + $macro_halo}]] {
        set from_pair [expr {fmod($edge - $core_left - 0.24, 5.4)}]
        if {$from_pair < 0.312 + 0.2 || $from_pair > 5.4 - 0.2} { return 0 }
    }
    return 1
}
while {![clear_of_straps $state_x $state_width]} { set state_x [expr {$state_x - $site_width}] }
while {![clear_of_straps $allocation_x [lindex [master_size $allocation_master] 0]]} {
    set allocation_x [expr {$allocation_x + $site_width}]
}
place [lindex $state 0] $state_x [snap_y $core_bottom] MY
place [lindex $allocation 0] $allocation_x [snap_y $core_bottom] R0

# rows and taps
# Rows under 14 um beside a macro are cut, which leaves the channels
# between partitions to routing and the grid.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_[string range [lindex $vt_list 0] 0 end-2] \
    -endcap_master TAPCELL_ASAP7_75t_[string range [lindex $vt_list 0] 0 end-2] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# halos
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Block the strip west of the column of files. It is narrower than a row
# and reached only across the files, so it holds no cells, and the ingress
# pins' buffers stand east of the files.
if {$column_top > $core_bottom} {
    set strip_right [expr {round([ord::microns_to_dbu [expr {$column_x - $macro_halo}]])}]
    set strip_top [expr {round([ord::microns_to_dbu $column_top])}]
    odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_right $strip_top
    puts [format "macros: west strip x %.3f to %.3f, y %.3f to %.3f blocked" $core_left \
        [expr {$column_x - $macro_halo}] $core_bottom $column_top]
}

save_stage macros
