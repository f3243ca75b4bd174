# Floorplan
source [file dirname [info script]]/open.tcl

# netlist
load_views SS
load_lefs
read_verilog $out_dir/synth.v
link_design $design
read_mode_sdc func
report_cells floorplan

# outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan
