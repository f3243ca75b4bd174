Top route 10
============

``top_route_10`` is the top built by ``make FLOW_OUT=build/flow_n
top-final`` from the placement of ``top_route_9`` (commit c3e8587, eight
threads), with one change: the clock trunk's rule is three times the
minimum width on M6 and M7 (commit 35188e1), since sign-off's DRC of
``top_close_1`` found 52 M6.W.3 and 2 M7.W.3 markers (a width that is an
even multiple of the minimum) along the double-width trunk. Only the tree,
routing and finishing stages ran again, as their stamps gave::

    stamp: pusch_combiner/cts.odb: inputs changed (flow/pusch_combiner/cts.tcl), the stage will run

The layout then went through one ECO round (``top_eco_3``) and one closing
round (``top_close_2``), each on sign-off's own extraction, as ``make
signoff`` runs them.

Tree and routing
----------------

=====================================  =====================  =====================
figure (flow)                          ``top_route_9``        ``top_route_10``
=====================================  =====================  =====================
tree, repaired, setup SS               -28.5 ps               -13.4 ps
clk_core SS on global routes           not read               545.8 to 633.9 ps
GR repaired, setup SS / hold FF        +1.7 / +8.2 ps         -0.5 / +8.8 ps
detailed route                         59 min, 0 DRC          43 min, 0 DRC
final setup SS                         +13.3 ps               +7.7 ps
final hold FF                          -12.6 ps               -21.8 ps
clk_core SS, final                     563.0 to 655.9 ps      553.1 to 645.5 ps
clk_core SS mean, final                588.7 ps               576.2 ps
=====================================  =====================  =====================

The tree stage's lines::

    cts: trunk of 13 buffers from the clk_core pin to the partition gates
    cts: partition registers at 565.8 ps slow, 391.4 ps fast
    cts: repaired slow setup -13.4 ps (tns -47.8 ps), hold 12.2 ps

Hold repair at global route again stopped on its buffer budget
(RSZ-0060).

Sign-off's static drop
----------------------

The grid of ``top_grid_3`` was read by sign-off for the first time, on the
routed ``top_route_10`` before its ECO round (``signoff run
signoff/pusch_combiner.toml -D flow_out=build/flow_n --only ir,drc -j 4``,
run ``top_route_10_phys``)::

    OPEN  ir           2 of 3 items passed, 3344 s
            fail drop/VDD: 2.26 % (at most 2), 15.8 mV at g_ingress[2].u_fifo/u_regfile/u_macro (20.002, 80.88)

The same run's DRC, on 493 of the die's 2,465 windows of
``top_route_10``'s GDS, found no marker in any rule that stock blocks
keep, so the trunk's M6.W.3 and M7.W.3 markers are gone (the 24 windows
that held them on ``top_close_1`` are among those read)::

    FAIL  drc          3 of 4 items passed, 12671 s
            fail pending/*: nothing fails under the pending row pusch_combiner:drc: remove the row
            note: 436545 markers lie in 18 rules that stock blocks break too, and are not judged

The pending row was removed. The ECO and closing rounds rerouted 2,343
nets after this read, so the whole sign-off of ``top_close_2`` must judge
its DRC again. ``VSS`` read 1.95% (13.7 mV at lane 0's file, (20.00, 16.08) um) and
``VDD_CMB`` passes. On the old grid (``top_signoff_9``) the figures were
3.88% and 3.66%. Sign-off reads 1.32 times the own solver's 1.71% of
``top_grid_3`` on ``VDD``, close to the 1.27 of the design review's
finding F1. The worst ``VDD`` nodes are still the terminals of the files
under the first bump column, halfway between its ``VDD`` bumps at
y = 10 and 110 um (lane 2's file at 15.8 mV, lane 1's at 15.2 mV); the
first cell off a file reads 11.2 mV. The figures rest on the memories'
assumed powers (1.0 mW a file), so they are estimates. The ECO and
closing rounds change no grid shape, so the figure stands for
``top_close_2``.

ECO round (top_eco_3)
---------------------

``make FLOW_OUT=build/flow_n TOP_ECO_SPEF=build/signoff/top_route_10/parasitics
top-eco`` on sign-off's extraction (``--only parasitics``, 50 min). Sign-off's
extraction and the flow's gave the same slack::

    eco: before slow setup 7.7 ps (tns 0.0 ps), hold 8.1 ps
    eco: before fast setup 201.9 ps (tns 0.0 ps), hold -21.8 ps
    [INFO RSZ-0046] Found 234 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 347 hold buffers.
    eco: attempt 1 stopped on DRT-1231; wires of 4 more nets dropped, routing again
    [INFO DRT-0199]   Number of violations = 211.

The hold misses lay on the ingress FIFOs' registers and the distributor.
The finishing stage read +7.7 ps setup at SS and +8.0 ps hold at FF with
the flow's extraction. Sign-off's read of the result (``--only
parasitics,slack -j 10``, run folder ``build/signoff/top_eco_3``) passed
all 54 slack items::

    figures: period_ns=0.941 setup_slack_ns=0.00669 hold_slack_ns=0.008011

The worst setup path is ``scan_in[13]`` into ``u_lane3``'s scan input in
``func`` at SS, and the worst hold is a FIFO register into lane 3's file
at FF. The round left 211 router markers where its buffers stand.

Closing round (top_close_2)
---------------------------

``make FLOW_OUT=build/flow_n TOP_CLOSE_SPEF=build/signoff/top_eco_3/parasitics
top-close``, reading sign-off's extraction and timing reports of
``top_eco_3``. No clock pin was over 60 ps at SS and no scan input under
its 8 ps hold margin, so the round only rerouted the ECO's markers::

    close: 211 router markers, 218 nets, 1998 cells under them
    close: 0 leaf buffers on 0 clock nets
    close: 0 delay cells on scan inputs
    close: 2343 nets rerouted
    close: 0 router markers left

Detailed routing took 25.6 minutes. The finishing stage read, with the
flow's own extraction::

    finish: clk_core slow insertion 576.8 ps mean, 553.6 to 646.0 ps over 9522 registers
    finish: slow setup 7.2 ps (tns 0.0 ps), hold 8.3 ps
    finish: fast setup 202.0 ps (tns 0.0 ps), hold 3.7 ps

The rerouted nets cost 4.3 ps of hold at FF. Sign-off's read of the
closed layout (``--only parasitics,slack -j 11``, run folder
``build/signoff/top_close_2``) passed all 54 slack items::

    PASS  slack        54 of 54 items passed, 3835 s
    figures: period_ns=0.941 setup_slack_ns=0.006308 hold_slack_ns=0.00374

Its other checks, the clocks' port registers and the DRC of the rerouted
nets among them, have not run on this layout. The closed layout is pictured
in ``pusch_combiner_route_10.png`` (cell density).

Flat check
----------

``make check-flat-timing CHECKS_STAGE=final`` on ``top_eco_3`` (the flow's
extraction, the partition of ``lane_eco_6``, three threads)::

    flat: clock clk_core func SS: 51252 register clock pins, insertion 541.6 to 647.8 ps, mean 573.8, skew 106.2 ps
    flat: clock clk_core: 300 port registers, mean 569.0 ps, farthest 12.7 ps from it
    flat: clock clk_fe: 283 port registers, mean 155.5 ps, farthest 5.4 ps from it
    flat: clock clk_core func FF: 51252 register clock pins, insertion 352.4 to 477.9 ps, mean 407.5, skew 125.6 ps
    flat: clock clk_core: 300 port registers, mean 399.4 ps, farthest 10.8 ps from it
    flat: func         SS setup worst    -16.4 ps  total      -16.4 ps  FAIL
    flat: scan_shift   SS hold  worst     -8.1 ps  total      -83.7 ps  FAIL
    flat: func         FF hold  worst      7.9 ps  total        0.0 ps  PASS
    flat: scan_shift   FF hold  worst    -16.2 ps  total    -1953.0 ps  FAIL

The port registers of both clocks lie within 30 ps of their mean at SS
and FF (the flat check's figures on ``top_close_1`` were 32.1 and
36.2 ps). The latest ``clk_core`` sink is a bank's clock inside ``u_lane0`` and the
earliest a register of ``u_lane2``'s derotator, so the insertion over
595 ps (647.8 ps, was 725.9 ps on ``top_close_1``) comes from both parts:
on the failing setup path the clock reaches ``u_lane3``'s first tree
buffer at about 392 ps (the trunk and gate's budget is 320 ps), and the
partition's tree adds up to about 256 ps to its latest sink (budget
230 ps). The ``func`` setup miss is ``scan_in[13]`` into a scan input of
``u_lane3``'s context words, which sign-off times through the partition's
view at +6.7 ps. The ``scan_shift`` hold misses are the ingress data ports
into the FIFOs' first registers, against a reference register clocked
19 ps earlier than the capturing one in the ``clk_fe`` tree; sign-off
passes the same ports. In ``scan_shift`` the flat session clocks only 438
of the 1,462 ``clk_fe`` register pins (4,679 of 51,252 on ``clk_core``)::

    flat: clock clk_fe scan_shift FF: 438 register clock pins, insertion 92.2 to 102.8 ps, mean 98.0, skew 10.6 ps

since OpenSTA passes no clock edge through a clock gate whose SE is held
at 1. The SDC's mean arrival, and with it the ingress ports' reference
register, then stands about 20 ps earlier than in ``func`` (121.0 ps at
FF), while sign-off, which times those registers, references the ports to
``g_ingress[1].u_fifo/g_side[12].side_word[2]`` as in ``func``. That is
the cause of the flat check's ``scan_shift`` hold misses; the check was
not changed in this run. The ``func`` setup difference (the partition
flat against its view) was not traced.
