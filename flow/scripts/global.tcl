# Timing-driven global placement
source [file dirname [info script]]/open.tcl
open_stage scan
read_mode_sdc func

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# port buffers
buffer_ports -inputs -outputs

# global placement
# CI places by wirelength alone and legalizes, into a database of its own:
# the resizer inside timing-driven placement takes most of an hour at
# 90,000 cells.
set stage global
if {[info exists ::env(FLOW_GLOBAL_CI)]} {
    set stage global_ci
    global_placement -density $place_density -skip_initial_place
    detailed_placement
} else {
    global_placement -timing_driven -density $place_density -skip_initial_place
}
estimate_parasitics -placement
report_cells $stage
puts "$stage: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

save_stage $stage
