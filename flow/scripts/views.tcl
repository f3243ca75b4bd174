# Block views for the level above
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/view_ocv.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typ FF fast} $corner]
use_tree_vts
load_views $corner

# Leave the port drivers out, which write_timing_model would count into
# every arc.
set ::env(BLOCK_VIEWS) 1

# The routed layout with its extracted parasitics once it exists, the
# placed one with ideal clocks before.
# VIEW_SOURCE names an earlier stage for the top's trials, such as the
# built tree, timed with propagated clocks on the placement's estimate.
if {[info exists ::env(VIEW_SOURCE)]} {
    read_db $out_dir/$::env(VIEW_SOURCE).odb
    set ::clock_tree_built 1
    read_mode_sdc func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "views: from $out_dir/$::env(VIEW_SOURCE).odb"
} elseif {[file exists $out_dir/final.odb]} {
    read_db $out_dir/final.odb
    set ::clock_tree_built 1
    read_mode_sdc func
    set_propagated_clock [all_clocks]
    read_spef $out_dir/final.spef
    puts "views: from $out_dir/final.odb and its SPEF"
} else {
    read_db $out_dir/place.odb
    read_mode_sdc func
    estimate_parasitics -placement
    puts "views: from $out_dir/place.odb"
}

# The scan enable stays held low as in the functional mode, so the views
# carry no arcs from the scan inputs, which the top's functional timing
# would otherwise see.
set views $out_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$role -cell_name $design $views/${design}_$role.lib
puts "views: wrote $views/${design}_$role.lib"

# Record the mean arrival at the registers, which the top balances its own
# trees to. The view gives only the earliest and latest pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set file [open $views/${design}_${role}_latency.txt w]
    puts $file [format %.1f [mean_clock_arrival clk_core]]
    close $file
    puts "views: mean register arrival [format %.1f [mean_clock_arrival clk_core]] ps"
}
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
}

# The model's setup and hold constraints carry no derate: widen them by what
# the derates take from each input's internal paths (view_ocv.tcl). This
# resets the derates, so it comes last.
view_add_ocv $views/${design}_$role.lib [view_ocv_margins $views/${design}_$role.lib]
