# Block views for the level above
source [file dirname [info script]]/open.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typ FF fast} $corner]
load_views $corner
read_db $out_dir/place.odb

# Leave the port drivers out, which write_timing_model would count into
# every arc.
set ::env(BLOCK_VIEWS) 1
read_mode_sdc func

# Free the scan enable, so the views keep the arcs of the scan inputs,
# which the top times in every mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set views $out_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$role -cell_name $design $views/${design}_$role.lib
puts "views: wrote $views/${design}_$role.lib"
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
}
