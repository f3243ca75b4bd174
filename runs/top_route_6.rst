Top routing of the rebalanced tree (top_route_6)
================================================

The tree of ``top_cts_h`` (trunk on M6 and M7 alone, taps balanced on the
global routes at both corners) was routed in ``build/topy``, a study folder
outside ``make`` that starts from the placement of ``top_place_6`` on the
partition's placed views. Its stages are those of commit 12e90c7, run one
by one with the routed partition's timing views of ``lane_route_3``.

Global routing had no overflow, with the trunk alone on the clock layers::

    route: 2636 upper clock nets routed as signals, the trunk on M6 M7
    route: global slow setup -184.9 ps (tns -11428.8 ps), hold 6.1 ps
    route: global fast setup 162.5 ps (tns 0.0 ps), hold -25.7 ps
    [INFO RSZ-0032] Inserted 653 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    route: repaired slow setup -9.9 ps (tns -25.1 ps), hold -5.0 ps
    route: repaired fast setup 184.3 ps (tns 0.0 ps), hold -26.2 ps

Detailed routing took 65 minutes and ended with 0 violations and 0
antenna faults. The finishing stage's GDS merge looked for the partition's
GDS beside the study's views folder and stopped, so the GDS was merged by
hand with the same ``def2stream.py`` command and the signed-off partition's
GDS (``lane_eco_6``). After fill and the flow's extraction, with the SDC
read after the SPEF::

    finish: clk_core slow insertion 611.4 ps mean, 567.4 to 743.1 ps over 9522 registers
    finish: clk_core fast insertion 421.7 ps mean, 356.4 to 535.2 ps over 9522 registers
    finish: slow setup -56.2 ps (tns -289.2 ps), hold -33.7 ps
    finish: fast setup 202.9 ps (tns 0.0 ps), hold -57.2 ps

The trunk now reaches the partitions' clock pins (gate included) in 409
to 430 ps at SS and 298 to 315 ps at FF, against 533 to 540 ps in
``top_route_5``. That is still about 100 ps over the specification's 320
ps for trunk and gate: the longest run has eight repeater stages of about
50 ps each, with the taps loading every trunk net.

=============================  ===============  ===============
figure (flow's extraction)     top_route_5      top_route_6
=============================  ===============  ===============
setup, SS                      -129.6 ps        -56.2 ps
hold, SS                       -53.4 ps         -33.7 ps
hold, FF                       -138.5 ps        -57.2 ps
top registers, SS              614 to 893 ps    567 to 743 ps
partition clock pins, SS       533 to 540 ps    409 to 430 ps
detailed route                 66 min, 0 DRC    65 min, 0 DRC
=============================  ===============  ===============

The latest registers are the links', whose taps are balanced 60 ps after
the partitions. The layout has had no ECO round; hold is left to the top's
ECO stage, which skips hold repair at the top (``ECO_SKIP_HOLD``) and so
does not close it yet. Its picture is ``pusch_combiner_route_6.png``.
