# combiner_lane pin placement
source [file dirname [info script]]/../scripts/open.tcl
open_stage macros

# Signal pins stand on the south edge in interface order, west to east,
# with the clock in the middle.
set groups {
    {in_valid in_data* in_sym* in_sc* in_slot_start in_set in_stall}
    {ctx_valid ctx_set ctx_index* ctx_word* ctx_data*}
    {rpt_sel*}
    {rst_core_n lane_id* bist_start}
    {clk_core}
    {bist_done bist_fail pwr_idle}
    {rpt_valid rpt_set rpt_data*}
    {out_valid out_data* out_user*}
    {test_mode scan_en scan_in* scan_out*}
}
set ordered {}
foreach group $groups {
    foreach pattern $group {
        lappend ordered {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
}

# check that every port is listed once
if {[lsort $ordered] ne [lsort [lmap port [get_ports *] {get_full_name $port}]]} {
    error "pins: the ordered list and the ports differ"
}

# spread over the edge on M5 tracks
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set track_pitch 0.048
set track_offset 0.012
set spacing [expr {7 * $track_pitch}]
set span [expr {([llength $ordered] - 1) * $spacing}]
set first_track [expr {round((($die_width - $span) / 2 - $track_offset) / $track_pitch)}]
set x [expr {$track_offset + $first_track * $track_pitch}]
foreach name $ordered {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] \
        -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $spacing}]
}
puts [format "pins: %d pins on %s from x = %.3f to %.3f um" [llength $ordered] $pin_layer \
    [expr {$x - [llength $ordered] * $spacing}] [expr {$x - $spacing}]]

save_stage pins
