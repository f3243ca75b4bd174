# Fill, final database, parasitics and GDS
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_nets.tcl
set source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "route"}]
open_corners $source
source $platform_dir/setRC.tcl

# fill
# Plain fillers only, of every threshold voltage, so each gap gets its
# neighbours' implant. Decap cells carry M1 shapes that can break spacing
# to wires that are already routed.
set fillers {}
foreach vt_name $vt_list {
    set suffix [string range $vt_name 0 end-2]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose
global_connect

# final database and DEF
# Both are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $out_dir/final.def
puts "finish: wrote $out_dir/final.def"

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
puts "finish: wrote $out_dir/final.spef"
read_routed_sdc func [list slow $out_dir/final.spef fast $out_dir/final.spef]

# final timing
set reports $out_dir/reports
file mkdir $reports
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
        -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_electrical.rpt
report_clock_latency -clocks clk_core -digits 1 > $reports/final_latency.rpt
report_insertion "finish:" clk_core
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slack "finish:"

# Show the shift paths' hold with the scan enable free.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/final_hold_shift.rpt
report_corner_slack "finish: scan enable free,"
set_case_analysis 0 $scan_enable
report_design_area
report_cells finish

# GDS
# The layer file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt_name $vt_list {
    set suffix [string range $vt_name 0 end-2]
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}
foreach macro $macro_views { lappend lefs $platform_dir/lef/$macro.lef }
foreach block $block_views {
    lappend lefs [views_folder $block]/$block.lef
    lappend gds_files [file dirname [views_folder $block]]/final.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $out_dir/final.lyt \
    --lef-files {*}$lefs --reference-dir $out_dir

# The memories have no layout of their own.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
file delete $out_dir/final.gds
exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/final.def \
    -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$out_dir/final.gds \
    -rd tech_file=$out_dir/final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $out_dir/final.gds"
