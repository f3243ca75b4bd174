Partition sign-off after its ECO round (lane_signoff_6)
=======================================================

The whole sign-off of the partition after ``lane_eco_6`` (the routed
layout of ``lane_route_3`` with one ECO round on sign-off's extraction),
run with ``--record`` on the flow of commit 12e90c7::

    SIGNOFF PASS combiner_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two items left open by ``lane_signoff_5`` pass::

    pass setup/func/SS: 0.013279 ns (at least 0), report_select[4]$_DFF_P_/QN to u_report/rpt_data[44]$_SDFF_PN0_/D
    pass hold/func/FF: 0.007895 ns
    pass slew/func/SS: 0 pins over; worst u_report/rpt_data[74]$_SDFF_PN0_/D 0.2855 ns (at most 0.32)
    pass capacitance/func/SS: 0 pins over; worst u_bist/_0863_/Y 17.93 fF (at most 23.04)
    pass deck: ran 258 rules
    pass drop/VSS: 0.31371 % (at most 0.4)

The flow's own timer read 13.3 ps of setup at SS and 7.9 ps of hold at FF
after the round, the figures that sign-off read to 0.1 ps, since the stage
now reads the parasitics ahead of the constraints
(``timer_correlation``).

=========================  ==============  ==============
figure                     lane_signoff_5  lane_signoff_6
=========================  ==============  ==============
setup, SS                  -17.4 ps        +13.3 ps
hold, FF                   +2.2 ps         +7.9 ps
slew pins over 0.32 ns     66              0
capacitance pins over      1               0
clock insertion, mean SS   254.7 ps        254.7 ps
clock skew                 63.2 ps         63.2 ps
port registers, worst      22.7 ps         22.7 ps
clock-pin slew, TT         47.1 ps         47.1 ps
static drop, worst rail    0.31%           0.31%
power                      49.7 mW         49.7 mW
placed cells               not read        94,105
=========================  ==============  ==============

The partition of record is now this layout. The top's layouts so far were
built on its placed views (``top_route_5``) or an earlier partition, so the
top's ``levels`` item stays open.
