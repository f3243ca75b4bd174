Top clock trunk trials (top_cts_a, top_cts_b)
=============================================

The new trunk and taps were built on a placed top (the synthesized top of
commit c96dbb9 with the clamp enable formed in the sequencer, placed at
commit 2f7c0ca on the partition's placed views), with the partition's
latency taken from views written from the partition's trial tree
``lane_cts_e`` (198.6 ps to 394.5 ps at the slow corner, so 296.5 ps at the
middle). Both trials stop after the trees and their balance
(``FLOW_CTS_TREE_ONLY=1``), before any repair.

The trunk has 13 ``BUFx24`` SLVT repeaters at most 150 um apart, and 11
taps for the top's 4,801 ``clk_core`` sinks. In trial a the clock nets were
estimated with M5's figures (19.3 ohm and 0.17 fF a um), which put the
partition gates' outputs at about 490 ps, and the taps were balanced to
785.7 ps. In trial b they were estimated as a wide M7 wire (6.3 ohm and
0.18 fF a um), which all the trees' upper nets now route as::

    cts: tap 0 at 598.4 ps against the partitions' 668.7 ps
    cts: 175 delay buffers on the taps, 20.7 ps a buffer
    cts: tree clk_core slow insertion 626.3 ps mean, 555.6 to 679.1 ps over 9480 registers
    cts: tree clk_fe slow insertion 193.3 ps mean, 150.1 to 216.9 ps over 1462 registers

The worst path of trial b shows the trunk stage by stage, 28.5 ps at the
pin's buffer and 38.7 to 49.7 ps for each stage of up to 150 um, about
295 ps to the last repeater and about 372 ps at the partition gates'
outputs. The specification's estimate was 285 ps for the trunk and the gate
with a 21 ps intrinsic delay, and the review's 317 to 344 ps with the
trunk's own slews. The taps ended 30 to 70 ps short of their target,
because a delay buffer deep in a chain is slower than the first, so the
balance now corrects twice on the new arrivals.

=======================  ===============  ===============  ===============
figure                   top_signoff_3    top_cts_a        top_cts_b
=======================  ===============  ===============  ===============
partition gate output    530 to 560 ps    about 490 ps     about 372 ps
top insertion, mean      not read         736.8 ps         626.3 ps
top insertion, range     730 to 945 ps    638 to 776 ps    556 to 679 ps
=======================  ===============  ===============  ===============

Setup in both trials is unrepaired (the tree-only trials skip the repair)
and is not a figure of the design. The partition's latency of 296.5 ps from
its view is the middle of its earliest and latest pin, and the latest is a
bank clock pin, so the target sits about 60 ps above the partition's mean
register arrival. That reading of the view was not changed in these
trials.

Taps for the clock gates (top_cts_c, top_cts_d)
-----------------------------------------------

The full tree stage on the placement of ``top_place_6``, with the
partition's views written from its tree of record (mean register arrival
236.0 ps at SS), balanced every tap to within 9 ps of the partitions'
611 ps, but the top's registers still spread from 518 to 698 ps. The probe
showed why: the top's clock gates hang at the leaves of their tap's tree,
and their registers sit a gate and a tree below, up to 130 ps after the
tap's own::

    g_link[2].u_link/lane_in_data[47]/CLK                698 ps
    clkbuf_0_g_link[2].u_link/second_clock   BUFx16f     598 ps
    g_link[2].u_link/u_second_gate/u_icg     ICGx1       568 ps
    core_tap_buffer_4                        BUFx16f     489 ps

Feeding each late gate from its tap's delay chain through a buffer of its
own (``top_cts_c``) loaded the chains with 127 gate buffers, so the taps
ran 30 to 120 ps late and the spread stayed at 152 ps. That was dropped.
In ``top_cts_d`` each trunk point has two taps, one for the registers and
one for the clock gates, and each is balanced on the registers below it::

    cts: 20 taps on the trunk for the top's 4801 clk_core sinks
    cts: tap 0_gates at 617.4 ps against the partitions' 611.3 ps
    cts: 327 delay buffers on the taps, 20.8 ps a buffer
    cts: tree clk_core slow insertion 610.1 ps mean, 592.7 to 674.4 ps over 9494 registers

=========================  ===============  ===============  ===============
figure (SS, estimate)      first tree       top_cts_c        top_cts_d
=========================  ===============  ===============  ===============
top registers, mean        604.1 ps         657.1 ps         610.1 ps
top registers, range       518 to 698 ps    592 to 744 ps    593 to 674 ps
partitions' registers      606 ps           607 ps           611 ps
=========================  ===============  ===============  ===============

With the partitions' own spread of 216 to 277 ps behind gates at about
370 ps, every ``clk_core`` register of the chip falls between about 586 and
674 ps on this estimate, 88 ps apart. The insertion itself misses the
specification's 595 ps: the trunk and gate take about 372 ps against their
320 ps, and the partition 236 ps against 230 ps.

The links' gates (top_cts_e, top_cts_f)
---------------------------------------

With every top gate on a gate tap (``top_cts_d``), the worst path after
the repair was the distributor's ``beat_valid`` into the enable of
``g_link[3]``'s first stage gate, 600 um away, -104.1 ps at SS: the gate is
clocked about 130 ps ahead of the registers behind it. Two placements of
the links' gates followed, each a full tree stage with repair:

- ``top_cts_e``: the links' gates on the register taps. Setup -65.0 ps,
  but each register tap's mean then held the links' late registers, so the
  tap's own registers were balanced early, and the top's registers spread
  from 525 to 719 ps.
- ``top_cts_f``: the links' gates on taps of their own, balanced 60 ps
  after the partitions (``link_gate_skew_ps``). Setup -70.7 ps (TNS -12.0
  ns), now on the links' input registers into the partitions, which that
  skew launches late::

      g_link[2].u_link/lane_in_data[53]/CLK   718.4 ps
      u_lane2/clk_core (combiner_lane)         1293.7 ps (next edge)
      slack (VIOLATED)                         -70.7

  The top's registers spread from 603 to 729 ps, mean 617.6 ps.

=========================  ===============  ===============  ===============
figure (SS, estimate)      top_cts_d        top_cts_e        top_cts_f
=========================  ===============  ===============  ===============
setup after repair         -104.1 ps        -65.0 ps         -70.7 ps
top registers, range       593 to 674 ps    525 to 719 ps    603 to 729 ps
hold after repair (FF)     +11.0 ps         +11.0 ps         +11.0 ps
=========================  ===============  ===============  ===============

The three show the same conflict from three sides: the links' gates take
their enables from across the die, and the registers behind them launch
into the partitions next to them. A register for each enable beside its
gate, on the gate's own branch, would end it, which is an RTL change that
was not made. ``top_cts_f`` is the tree that was routed.

Balance on global routes, and the trunk's layers (top_cts_g, top_cts_h)
------------------------------------------------------------------------

``top_route_5`` showed the tree stage's placement estimate 126 ps short on
average. The taps are now balanced on the global routes: after a first
count from the placement estimate, each of three passes routes the whole
top globally, reads the mean arrival of each tap's registers at both
corners and sets the tap's chain of SLVT ``BUFx4f`` (15.4 ps at SS and
9.3 ps at FF each) to the count that leaves the smaller of the two
corners' errors, removing buffers where a tap is late. Both runs start
from the placement of ``top_cts_f`` and use the routed partition's views
(``lane_route_3``: 190.3 ps at SS, 137.6 ps at FF from the pin).

``top_cts_g`` found the cause of the estimate's error. On the global
routes the partitions' registers sat at 726 ps (SS), so the trunk and gate
took about 536 ps, which the extracted ``top_route_5`` confirms at the
partitions' clock pins::

    arrival u_lane2/clk_core slow 532.6 fast 409.0
    arrival u_lane3/clk_core slow 540.0 fast 414.8

Its DEF shows why: the trunk nets carry the wide rule, but the router's
clock layer range (M4 to M7) applies to every clock net above the leaves,
and the trunk ran on M4 and M5 with jogs on M2 and M3, at 66 ps for each
150 um step::

    - core_trunk_3 ... + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 ( 257676 96924 ) ( * 97644 )
      NEW M4 ( 255249 97644 ) ( 257676 * )
      NEW M4 ( 244701 97788 ) ( 255249 * )

The router has no layer range for one net, so ``route_globally``
(``flow/scripts/clock_nets.tcl``) routes the other upper tree nets as
signals for the call and gives the clock range M6 to M7 (``trunk_layers``)
to the trunk alone. The same call on the old tree database moved global
route from -265.3 ps to -155.4 ps of setup at SS and from -179.1 ps to
-17.4 ps of hold at FF.

``top_cts_h`` is the tree with that change:

==============================================  ==============  ==============
figure (global routes)                          SS              FF
==============================================  ==============  ==============
partitions' registers (trunk, gate, partition)  581.7 ps        408.4 ps
top's registers, mean                           597.6 ps        398.5 ps
top's registers, range                          575.0 to 740.1  370.3 to 525.5
worst tap error, final global route             +29.0 ps        -32.5 ps
delay buffers on the taps                       406
==============================================  ==============  ==============

Each global route places the tree's nets a little differently, so a tap
within 13 ps after the third pass read up to 29 ps off on the next route.
The taps' chains scale between the corners as cells do (0.60), while the
partitions' path scales as 0.70, so a tap with a long chain arrives early
at FF against the partitions, and the count splits the error between the
corners. The latest registers are the links' (their taps are balanced
``link_gate_skew_ps`` late). After the stage's repair on the placement
estimate, setup was -74.4 ps at SS (worst endpoint ``u_lane2/scan_in[1]``)
and hold +11.0 ps at FF, with 5,737 hold buffers.

The tree builder's clock-net repair cloned one of the links' clock gates
(``clone_1_g_link[3].u_link/u_first_gate/u_icg_clone_1``) and left the
clone without a clock, so 14 of ``g_link[3]``'s first-stage registers were
never clocked in ``top_route_5``, which the rtl check's 14 registers with
differing clocks (run ``topx_rtl``) and the failed workload of its partial
sign-off run showed. The stage now connects each cloned gate to its
original's clock net and stops on any clock gate with an open pin, as the
routing and ECO stages do after their repairs.

The links' gate skew on the mended RTL's partition
--------------------------------------------------

The top of this RTL's build, routed on ``lane_mend_5``'s final views,
read ``clk_core`` up to 666.6 ps at SS in its finishing stage, 9.1 ps
later than the miss that the pending row ``clock_targets`` lists. Two
trials of the top's tree stage (``flow/pusch_combiner/cts.tcl``, eight
threads) on the partition's tree-stage views of the next build (``views``
with ``VIEW_SOURCE=cts``: mean register arrival 236.3 ps at SS on the
placement's estimate, 44 ps under the routed partition's, so every figure
sits earlier than on the final views), from one top placement (-78.7 ps
of setup after global placement, -21.9 ps after detailed placement),
differ only in ``link_gate_skew_ps``:

==============================================  ==============  ==============
figure (after the stage's repair)               ``top_cts_m``   ``top_cts_n``
==============================================  ==============  ==============
``link_gate_skew_ps``                           60.0            40.0
``clk_core`` at SS                              606.2 to 693.8  605.6 to 672.8
``clk_core`` mean at SS                         626.1 ps        624.4 ps
``clk_core`` at FF                              381.9 to 451.4  381.7 to 438.4
partitions' registers at SS                     616.8 ps        616.9 ps
setup at SS, hold at FF                         -29.8, +11.6    -29.1, +11.6
worst link gate enable, setup at SS             +69.2 ps        +43.3 ps
==============================================  ==============  ==============

The probe of ``top_cts_m`` (``flow/scripts/probe_tree.tcl``) puts the
links' registers at 606 to 694 ps and every other group of the top's
registers at 612 to 637 ps: the latest sink is a link register
(``g_link[0].u_link/lane_in_data[2]``), behind its tap's delay chain, its
stage gate (651 ps) and two levels of the gate's tree. Every tap stands
later than its target at SS and earlier at FF (the taps' chains scale
between the corners as cells do, the partitions' path less), so lowering
the links' target moves their registers at both corners. The worst enable
of a link's stage gate is ``g_link[3].u_link/u_second_gate``, on a path
from the core reset synchronizer through its fan-out buffers; the paths
from and to the links' registers keep over 110 ps of setup at SS, and
hold into the partitions' inputs stays at +11.7 ps at FF. The build takes
``link_gate_skew_ps`` = 40.0.
