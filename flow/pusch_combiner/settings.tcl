# pusch_combiner layout settings
set design pusch_combiner
set vt_list {LVT RVT}
# SLVT joins from the clock tree on, for the tree's buffers and gates and
# for setup repair. The physical check holds its share to 25%.
set tree_vt_list {SLVT}
set macro_views {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set block_views {combiner_lane}

# outline
set die_area {0 0 840.0 280.0}
set core_area {1.08 1.08 838.92 278.92}

# macros
set partition_master combiner_lane
set partition_x {25 225 425 625}
set fifo_master fakeregfile_64x64
set state_master fakeram_256x128
set allocation_master fakeram_256x64
set memory_channel 20.0
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 30

# routing
set min_routing_layer M2
set max_routing_layer M7
# clock wire estimate before routing: a wide M7 wire (6.3 ohm and 0.18 fF a
# um), which every clock net above the leaves takes. With M5's figures the
# partitions' clock pins read about 490 ps, where the specification derives
# about 320 (trial top_cts_a).
set clock_wire_rc {-resistance 0.0063 -capacitance 0.18}
# The router keeps this range for the clock nets above the leaves only.
# With M6 and M7 alone and the wide rule on every upper net, global routing
# was still in overflow after 50 iterations, as in the partition (run
# top_route_4), so the clock layers are M4 to M7 and only the trunk takes
# the wide rule.
set min_clock_layer M4
# The trunk alone routes on M6 and M7. With the clock range on every upper
# net it ran on M4 and M5 at 66 ps a 150 um step (top_route_5).
set trunk_layers {M6 M7}
# Setup repair clones no gates. A clock gate that the tree builder's
# clock-net repair cloned kept no clock (top_cts_f), and the stages check
# every gate's pins after their repairs.
set setup_repair_options {-skip_gate_cloning}
set power_layers {M8 M9}

# clock trunk repeater spacing, derived in the specification's clocking section
set trunk_step_um 150.0

# how much later the links' stage gates are balanced than the partitions'
# registers (useful skew for the distributor's enables). At 60 ps the
# links' registers were the top's latest clk_core sinks, 77 ps after the
# partitions' registers at SS; at 40 ps the latest came 21.0 ps earlier at
# SS and 13.0 ps at FF, and the worst enable kept 43.3 ps of setup (trials
# top_cts_m and top_cts_n on the partition's tree-stage views,
# runs/top_cts_trials.rst).
set link_gate_skew_ps 40.0

# scan: chain indices by clock, and whether scan_out is held low outside test mode
set scan_chains {clk_core {16 17} clk_fe {18}}
set scan_out_gated 1

# output ports that get a buffer at their pin in placement and the ECO
set eco_buffered_ports {scan_out*}

# placement
set place_density 0.55
