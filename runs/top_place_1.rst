Top placement 1
===============

The top was synthesized from commit 0c30ccf with the partition as a black box,
whose LEF and slow Liberty were written from the placement of
``lane_place_2``, and placed on the 840 x 280 um die with the four partitions
in a row along the north edge. Synthesis gave 44,118 cells, placement 46,166,
all LVT or RVT. Clocks are ideal.

Setup missed by 347.3 ps over 396 endpoints. The worst groups:

=====================================================  ===========  ==========================================
path                                                   slack        cause
=====================================================  ===========  ==========================================
``u_reset/u_core_sync`` to ``m_axis_tvalid``           -347.3 ps    the synchronized reset passes the test
                                                                    mux and the whole reset tree before the
                                                                    east-edge gate
``u_scheduler/phase_q`` to FIFO read pointer, ren_in   -252.5 ps    pass-busy, distributor take and the FIFO
                                                                    read, about 20 levels across the die
``scan_in[12..15]`` to ``u_lane3/scan_in``             -77 ps       functional budget on scan ports that
                                                                    cross the die
``u_config_parser/in_last`` to ``in_valid``            -50 ps
=====================================================  ===========  ==========================================

The partition boundary paths meet. Hold was +20.9 ps. Fixes for the next run
are in the RTL: a local reset copy beside the egress flip-flops, a registered
pass-busy with the distributor holding a cycle earlier, and a register near
each partition on the scan inputs.

Not checked in this run: clock tree, routing, drop.
