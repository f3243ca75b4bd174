Top clock arrival of top_route_7 and top_route_8 (top_clock_trace)
===================================================================

In the flow's final reports, ``clk_core`` reaches the top's registers 40.9 ps
later on average in ``top_route_8`` than in ``top_route_7`` (654.6 against
613.7 ps at SS). This trace times both builds again, stage by stage, in
OpenROAD at the slow corner, opened as ``flow/scripts/corners.tcl`` opens
them. ``top_route_7`` was read from ``final_eco2.odb`` with the SPEF that its
ECO round's finish wrote. ``top_route_8`` was read from ``final.odb`` with
its own ``final.spef``. Each build's tree stage database (``cts.odb``) was
also routed globally and timed on those routes, which is how the tree
stage's balance passes see it. Each session gives the flow's figures, to
within 0.3 ps on the global routes::

    finish: clk_core slow insertion 613.7 ps mean, 566.5 to 724.5 ps over 9522 registers    (top_route_7, ECO round)
    finish: clk_core slow insertion 654.6 ps mean, 587.6 to 733.3 ps over 9522 registers    (top_route_8)
    cts: tree on global routes clk_core slow insertion 594.0 ps mean, 573.6 to 714.7 ps over 9522 registers    (top_route_7)
    cts: tree on global routes clk_core slow insertion 598.8 ps mean, 577.8 to 676.4 ps over 9522 registers    (top_route_8)
    trace: global routes clk_core slow insertion 594.3 ps mean, 574.2 to 714.7 ps over 9522 registers    (top_route_7, cts.odb)
    trace: global routes clk_core slow insertion 598.6 ps mean, 575.7 to 676.1 ps over 9522 registers    (top_route_8, cts.odb)

Where the difference arises
---------------------------

On the global routes the two trees agree. Every trunk buffer's output is
within 8 ps of the other build's, the partitions' clock pins are within 1 to
8 ps, and the registers' mean is within 4.3 ps. After detailed routing and
extraction only the trunk is slower in ``top_route_8``. Of the 40.9 ps at
the registers, 44.9 ps are on the trunk, measured up to the first buffer of
each tap's delay chain. The chains are 3.5 ps faster and the trees below the
taps are 0.5 ps faster. The partitions' clock pins hang on the trunk
directly and are 40.6 to 50.9 ps later.

Mean arrival at SS in ps. The global route columns are from ``cts.odb``
and the final columns are from the extracted final layouts.

=========================  =====  ============  ============  ============  ============  ======
region                     pins   global route  global route  final         final         final
                                  top_route_7   top_route_8   top_route_7   top_route_8   change
=========================  =====  ============  ============  ============  ============  ======
west, ingress FIFOs        956    604.4         607.8         592.4         617.3         +24.9
west, distributor          298    598.3         590.9         597.1         636.6         +39.5
middle, scheduler          2139   590.8         591.5         607.8         636.3         +28.5
middle, config parser      704    598.1         599.0         612.8         654.8         +42.0
middle, memories           2      597.8         601.2         615.9         640.5         +24.6
east, merge                2841   582.9         592.2         620.5         677.3         +56.8
``g_link[0]``              589    605.6         613.4         617.4         654.4         +37.0
``g_link[1]``              589    607.1         613.2         616.6         653.6         +37.0
``g_link[2]``              589    609.6         607.2         630.0         665.9         +35.9
``g_link[3]``              589    600.4         607.2         629.2         682.7         +53.5
other top registers        228    591.9         595.8         600.5         624.5         +24.0
all top registers          9522   594.3         598.6         613.7         654.6         +40.9
``u_lane0/clk_core``       1      396.2         396.9         425.7         466.2         +40.5
``u_lane1/clk_core``       1      389.9         392.3         418.3         465.2         +46.9
``u_lane2/clk_core``       1      385.1         393.3         427.0         474.6         +47.6
``u_lane3/clk_core``       1      395.6         401.5         432.8         483.7         +50.9
=========================  =====  ============  ============  ============  ============  ======

Most of the trunk's change is on one net, ``core_trunk_4``. It runs from the
repeater in the middle of the south strip (``core_trunk_buffer_4`` at x 418
um) to the first repeaters of the west and east halves. The table gives the
wire delay from each repeater's output to the next repeater's input.

=================================  ============  ============  ===========  ===========  ===============
trunk hop                          global route  global route  final        final        routed path,
                                   top_route_7   top_route_8   top_route_7  top_route_8  7 and 8 (um)
=================================  ============  ============  ===========  ===========  ===============
``core_trunk_2`` to buffer 3       11.7 ps       12.2 ps       16.5 ps      24.1 ps      150, 154
``core_trunk_3`` to buffer 4       11.8 ps       11.7 ps       18.9 ps      23.5 ps      150, 154
``core_trunk_4`` to buffer 5       13.0 ps       12.9 ps       18.2 ps      35.0 ps      114, 179
``core_trunk_4`` to buffer 9       11.0 ps       12.1 ps       15.0 ps      32.3 ps      105, 152
``core_trunk_5`` to buffer 6       9.8 ps        10.5 ps       11.6 ps      16.5 ps      103, 130
=================================  ============  ============  ===========  ===========  ===============

The launch path of ``g_link[0].u_link/first_data[57]`` shows the same step
at ``core_trunk_buffer_5``, 55.9 ps in ``top_route_7`` and 78.4 ps in
``top_route_8``::

    top_route_7     4   42.1   36.5   57.5  249.4 ^ core_trunk_buffer_4/Y (BUFx24_ASAP7_75t_SL)
                    3   28.2   28.9   55.9  305.4 ^ core_trunk_buffer_5/Y (BUFx24_ASAP7_75t_SL)
    top_route_8     5   49.8   34.0   62.5  269.8 ^ core_trunk_buffer_4/Y (BUFx24_ASAP7_75t_SL)
                    3   27.6   29.5   78.4  348.2 ^ core_trunk_buffer_5/Y (BUFx24_ASAP7_75t_SL)

Cause
-----

In ``top_route_8`` the detailed router took ``core_trunk_4`` off its line.
The global route ran it along y = 97 um to both halves (290 um, 247 of them
on M6 and 42 on M7). The routed net is 308 um long with 101 um on M7. Toward
the west it runs down to y = 58 um, along to x = 352 um and back up again.
Toward the east it runs along y = 75.8 um::

    [INFO GRT-0237] Net core_trunk_4 global route wire length: 289.56um
        NEW M7 ( 412624 58128 32 ) ( * 97168 32 )
        NEW M6 ( 369360 58128 32 ) ( 412624 * 32 )
        NEW M7 ( 351952 60048 32 ) ( * 99472 32 )
        NEW M6 ( 412624 75792 32 ) ( 516944 * 32 )

Two effects of the link stage blocks led there. First, the net now carries
the first buffers of three delay chains where ``top_route_7`` had two. The
top's gates near the middle took a tap of their own at this point
(``4_gates``), and the legalizer stood the taps ``4_gates`` and ``4_links``
76 and 49 um from the repeater, at (377, 62) and (374, 102) um. In
``top_route_7``, ``4_links`` stood beside it. Each chain grows away from its
tap, so the three heads that the trunk net must reach lie 41, 68 and 86 um
from the repeater, where ``top_route_7`` had two at 29 and 41 um. The routed
tree threads the path to the next repeater through those heads. Second, M6
along the trunk is fuller. Between y 72 and 110 um it carries 12.2 mm of
signal wire east of the repeater (x 418 to 517 um) in ``top_route_8``
against 6.4 mm in ``top_route_7``, and 2.4 mm of that belongs to the link
stage blocks' nets, against 0.3 mm. West of the repeater (x 352 to 412 um)
the figures are 7.0 against 5.5 mm.

The balance could not allow for this, because it measures on global routes.
It also reads the wide trunk faster than extraction does, in both builds. In
``top_route_7`` the estimate on global routes gives the long trunk nets 1.3
to 2.1 kOhm against 2.4 to 3.7 kOhm extracted, about 55%, and 14 to 53% more
capacitance. So the registers' mean rose 19.4 ps from the global routes to
the final layout in ``top_route_7``. In ``top_route_8`` it rose 56.0 ps,
which is 36.6 ps more. The other 4.3 ps were already there on the global
routes.

Fix
---

The tree stage (``flow/pusch_combiner/cts.tcl``) should put the first buffer
of each tap's delay chain beside its trunk repeater, add new delay buffers at
the tap's end of the chain, and hold the taps and their chains at their
points (FIRM) before detailed placement, as placement holds the link stage
blocks. Each trunk net is then a straight run from repeater to repeater with
stubs of a few microns. Placement (``pin_registers.tcl``) should also keep
the link stage blocks out of a band of about 10 um on each side of the
trunk's row (y about 87 to 107 um) when it clamps them into the south strip.
For a check, the routing stage can report each trunk hop's routed path
against the distance between its pins, and the balance can scale the
trunk's resistance to the extracted value (about 1.8 times the estimate
here). With these changes the trunk's hops should come back to those of
``top_route_7`` and the mean to about 614 ps. No build has tested this yet.

Not checked
-----------

Only the slow corner was traced. The flow's FF means (423.3 ps in
``top_route_7`` and 462.3 ps in ``top_route_8``) show the same step. The
router does not log why it left the guides, so the M6 figures come from the
final DEFs and not from the router's own costs. The guides shown for
``top_route_8`` come from a new global route of ``cts.odb`` without timing
(``GRT-0300``), while the timed global-route figures come from a session
with timing. ``top_route_7`` was read after its ECO round, which changed its
mean by 0.1 ps (613.8 before), and its DEF is that round's. Coupling
capacitance was left in the extracted totals and not separated. The
scripts and traces are in ``build/clocktrace``.
