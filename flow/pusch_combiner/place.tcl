# The top's placement: the common stage, then setup repair
# The common stage (flow/scripts/place.tcl) repairs slew, capacitance and
# fan-out alone, so its setup figure is whatever timing-driven global
# placement leaves on the long paths. On the partition's route-stage views
# of one build it left -85.8 ps after detailed placement (trial top_route_12,
# runs/clean_build.rst): the sequencer's hold_slot register, 16.2 fF of wire
# away, and an INVx1 driving 16.3 fF into the distributor's slot count,
# under the slew limit and so untouched by repair_design. On views that
# differed only by eleven buffers inside the partition the same placement
# had read -20.4 and -116.0 ps. Repairing setup here, as the tree stage
# does, makes the figure that of the design rather than of the placer's
# draw.
source [file dirname [info script]]/../scripts/place.tcl

# The clock gates and clamps are dont_touch by now, and the test access
# pins are held as in the functional mode.
file rename -force $reports/place_setup.rpt $reports/place_setup_before_repair.rpt
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 500 -verbose {*}$setup_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_cells place
puts "place: after setup repair, worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_tns
save_stage place
