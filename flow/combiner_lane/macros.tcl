# combiner_lane bank placement
source [file dirname [info script]]/../scripts/open.tcl
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# banks by name, bank 0 westmost
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "macros: expected 4 banks of $bank_master, found [llength $banks]"
}
set master [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# Stand the banks along the north edge as two pairs that face each other
# across a channel: the west bank of a pair is mirrored so its pins, which
# sit on the macro's west edge, look east into the channel.
set site_width 0.054
set pair_width [expr {2 * $bank_width + $bank_channel}]
set slots [list \
    $core_left MY \
    [expr {$core_left + $bank_width + $bank_channel}] R0 \
    [expr {$core_right - $pair_width}] MY \
    [expr {$core_right - $bank_width}] R0]

# Snap x to the sites, and y to both the rows and the M4 tracks of the pins,
# which meet every 2.16 um.
set y [expr {floor(($core_top - $bank_height) / 2.16) * 2.16}]
foreach bank $banks {x orientation} $slots {
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    if {$x + $bank_width > $core_right} { set x [expr {$x - $site_width}] }
    place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $bank]
    lassign [$inst getLocation] placed_x placed_y
    puts [format "macros: %s %s at (%.3f, %.3f)" $bank $orientation \
        [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
}

# rows and taps
# Rows under 14 um beside a bank are cut, so no cell sits in a sliver
# that a tap can barely reach.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_[string range [lindex $vt_list 0] 0 end-2] \
    -endcap_master TAPCELL_ASAP7_75t_[string range [lindex $vt_list 0] 0 end-2] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# halos
set halo [ord::microns_to_dbu $macro_halo]
foreach bank $banks {
    set inst [$block findInst $bank]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

save_stage macros
