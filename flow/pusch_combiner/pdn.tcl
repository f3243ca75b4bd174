# pusch_combiner power grid
source [file dirname [info script]]/../scripts/open.tcl
open_stage pins

set block [ord::get_db_block]

# supplies
# The partitions' own supply pins (VDD inside them) join VDD_CMB. The first
# rule that matches a pin wins, so the partition rules come first.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    regsub -all {[][\\.*+?^$(){}|]} [$inst getName] {\\&} quoted
    add_global_connection -net VDD_CMB -inst_pattern "^$quoted\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_CMB

# M8 and M9 have no resistance in the platform's setup.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# top grid
# VSS is shared. M1 to M7 carry VDD over the south strip, the margins and the
# channels, and M8 and M9 are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0 -nets {VDD VSS}

# M8 and M9 carry all three nets in groups of three 2 um straps, 1 um
# apart, one group every 10 um. The groups are centred on the bump rows
# (M8) and columns (M9), so every 16 um pad covers a whole group.
set strap_width 2.0
set strap_spacing 1.0
set strap_pitch 10.0
set strap_step [expr {$strap_width + $strap_spacing}]
set bump_column 20.0
set bump_row 10.0
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set column_offset [expr {fmod($bump_column - $strap_step - $core_left, $strap_pitch)}]
set row_offset [expr {fmod($bump_row - $strap_step - $core_bottom, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $row_offset -nets {VSS VDD VDD_CMB}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $column_offset -nets {VSS VDD VDD_CMB}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 apart: pdngen's default via arrays break the
# deck's cut spacing on V6 to V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# VDD_CMB and VSS straps on M7 cross every M6 supply pin of a partition, one
# pair at the pins' 5.4 um pitch over its whole width.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 2.0 -nets {VDD_CMB VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

# memories
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [list $state_master $allocation_master] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# FIFO register files
# Each file gets M5 straps every 0.54 um across its M4 rails, VDD and VSS in
# turn, and M6 and M7 straps of its own up to the M8 straps. Above and below
# a file the grid's halo reaches the middle of the 4.4 um gap to the next
# file, so the stacked files' areas meet. With the 2 um halo there, pdngen
# leaves 0.4 um channels of the core's M7 between them that it cannot repair
# (PDN-0179).
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $fifo_master \
    -halo [list $macro_halo 2.2 $macro_halo 2.2]
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid fifos -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid fifos -layer M7 -width 0.544 -spacing 0.352 -pitch 2.7 -offset 0.6 -nets {VDD VSS}
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid fifos -layers {M7 M8} -cut_pitch 0.078

pdngen
source $::flow_root/scripts/grid_trim.tcl
trim_grid_slivers M7 0.044

# Connectivity of each net is left to the sign-off grid check: on the whole
# top, check_power_grid takes over ten minutes a net.
save_stage pdn
