# Hand-off views of one level
set level $::env(VIEWS_LEVEL)
set odb $::env(VIEWS_ODB)
set step $::env(VIEWS_STEP)
set out_dir $::env(VIEWS_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Stop on a missing input before the tool reads anything.
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "views: FAIL, missing input $path"
        exit 1
    }
}
need $odb

if {$step eq "abstract"} {
    read_db $odb
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    puts "views: wrote $out_dir/$level.lef"
    write_verilog $out_dir/$level.v
    puts "views: wrote $out_dir/$level.v"
    write_verilog -include_pwr_gnd $out_dir/${level}_pg.v

    # Check that the supply pins are connected, which needs global_connect.
    set handle [open $out_dir/${level}_pg.v]
    set supplied [regexp {\.VSS\(VSS\)} [read $handle]]
    close $handle
    if {!$supplied} {
        puts "views: FAIL, $out_dir/${level}_pg.v connects no supply pin to VSS"
        exit 1
    }
    puts "views: wrote $out_dir/${level}_pg.v"
    exit 0
}

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the fast one.
set corner $::env(VIEWS_CORNER)
set role [dict get {SS slow TT typ FF fast} $corner]
set sdc $::env(VIEWS_SDC)
set parasitics $::env(VIEWS_PARASITICS)
need $sdc

# cell, memory and partition views of the corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The memories have only a typical view, which serves every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach block [split [string trim $::env(VIEWS_BLOCKS)]] {
    need $out_dir/${block}_$role.lib
    read_liberty $out_dir/${block}_$role.lib
}
read_db $odb

# The routed layout is timed with its propagated tree and sign-off's SPEF,
# a placed one with ideal clocks and the placement's wire estimate.
if {$parasitics eq "estimate"} {
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "views: $level $corner from $odb, placement estimate, ideal clocks"
} else {
    need $parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $parasitics
    puts "views: $level $corner from $odb and $parasitics"
}

# Check that every master with signal pins has a timing view.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    if {[llength $signals] && [sta::find_liberty_cell $name] in {"" NULL}} { lappend missing $name }
}
if {[llength $missing]} {
    puts "views: FAIL, no Liberty for [join $missing {, }]"
    exit 1
}

write_timing_model -library_name ${level}_$role -cell_name $level $out_dir/${level}_$role.lib
puts "views: wrote $out_dir/${level}_$role.lib"

# The model's setup and hold constraints carry no derate: widen them by what
# the derates take from each input's internal paths. This resets the
# derates, so it comes last.
source [file normalize [file dirname [info script]]/../../flow/scripts/view_ocv.tcl]
view_add_ocv $out_dir/${level}_$role.lib [view_ocv_margins $out_dir/${level}_$role.lib]
