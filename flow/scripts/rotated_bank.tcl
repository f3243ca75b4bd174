# Bad input for the floorplan check: the partition with one bank turned R180
source [file dirname [info script]]/open.tcl
read_db $out_dir/global_ci.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "selftest: [$inst getName] turned R180"
        break
    }
}
write_def $out_dir/selftest/rotated.def
