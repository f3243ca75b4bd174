The top laid out from the mended RTL (top_mend_1)
=================================================

``top_mend_1`` is the top's layout from the RTL mended after release 1.0
(``runs/rtl_mend_1.rst``), built by ``make signoff JOBS=14`` on the
partition ``lane_mend_2`` in the same build folder. Its synthesis,
floorplan, placement and clock tree ran on 2026-12-26 from 15:27 to 18:42
(UTC) at commit 267a447 and later commits that change none of their
inputs; make was stopped in the routing stage and started again at 19:09
at commit 472b67e, which found those stages current. At 19:27 the
checkout took commit 8480894, whose Makefile lets ``make signoff-top``
pass ``--record`` to the top's whole sign-off (``TOP_SIGNOFF_ARGS``);
the sub-makes that started after it read it, and no stage's key holds the
Makefile.

============  ===========================================  =========================================
time (UTC)    step                                         note
============  ===========================================  =========================================
15:27         top synthesis                                46,816 cells
18:17-18:18   top floorplan, macros, pins, grid, scan      46,816 cells
18:18-18:32   top global placement                         14 min; worst setup -180.6 ps; scan
                                                           chains stitched again after the link
                                                           blocks (longest hop 410.4 um)
18:32-18:33   top detailed placement                       worst setup -35.7 ps, hold +19.5 ps
                                                           (ideal clocks), 49,305 cells
18:33-18:42   top clock tree                               ``clk_core`` 548.9 to 639.7 ps at SS
                                                           (571.8 ps mean) on global routes;
                                                           partition registers at 570.7 ps;
                                                           repaired slow setup -2.4 ps, hold
                                                           +12.0 ps
19:09-19:17   sign-off extraction of the partition         ``combiner_lane_route`` again, since
                                                           ``runs/signoff.csv`` is in its key
19:17-19:50   partition whole sign-off, beside the top     SIGNOFF PASS, 29 checks, ``record``
                                                           17 of 17; setup +3.3 ps at SS, hold
                                                           +4.3 ps at FF
19:17-20:08   top routing                                  no overflow; global route -70.1 ps,
                                                           repaired -22.2 ps (TNS -517.9 ps), hold
                                                           repair stopped on its buffer budget
                                                           (RSZ-0060); detailed route 39 min,
                                                           0 DRC violations
20:08-20:13   top finishing stage                          slow setup -12.1 ps (one endpoint),
                                                           fast hold -20.1 ps; ``clk_core`` 562.1
                                                           to 652.4 ps at SS (590.6 ps mean)
20:13-20:54   sign-off extraction of the routed top        ``pusch_combiner_route``, 41 min
20:54-21:50   top ECO round on that extraction             600 hold buffers on 367 endpoints, 2
                                                           leaf buffers, 1,200 nets rerouted; two
                                                           DRT-1231 stops; 964 router markers left
21:50-21:55   top finishing stage after the round          slow setup +7.9 ps, fast hold +2.7 ps
                                                           (the flow's timer)
21:55-22:31   sign-off extraction and slack, ECO layout    ``pusch_combiner_eco``: slack passes,
                                                           setup +7.9 ps at SS, hold +2.7 ps at FF
22:31-23:00   closing round on that run                    964 markers' 605 nets and 5,216 nets in
                                                           all rerouted, 0 markers left; one delay
                                                           cell on a scan input
23:00-23:07   top finishing stage after it                 slow setup +8.9 ps, fast hold +3.8 ps;
                                                           ``clk_core`` 563.1 to 657.5 ps at SS
                                                           (591.7 ps mean)
23:07         ``make signoff-top JOBS=14                   the top's whole sign-off (``--record``)
              TOP_SIGNOFF_ARGS=--record``                  with the own checks beside it
============  ===========================================  =========================================

The ECO round's router
----------------------

The round's detailed route stopped twice on DRT-1231 (a pin without an
access point: ``u_scheduler/u_cordic/core[1].add_x_q[13]`` SE, then
``u_bist/fifo_state[3]`` D), and the round dropped the wires of the cells'
nets and routed again, as ``flow/scripts/eco.tcl`` does up to three
times. The third pass went from 2,250 violations to 964 by iteration 4 and then stayed at 964 for the remaining 60 iterations, each of
which took under a second; the first pass of release 1.0's round, with no
stop, went from 971 to 0. The 964 markers (``eco_drc.rpt``): 528 shorts,
285 end-of-line keep-outs, 85 metal spacing, 46 end-of-line spacing, 16
cut spacing and 4 cut shorts, most on M2 beside the round's hold buffers
and some at the west edge's input pins. Why the router stopped working on
them after a stop in the same session was not traced. The closing round
(``flow/pusch_combiner/close.tcl``) reroutes every net under a marker
in a session of its own, with a site of room around the cells under them.

The closing round then read sign-off's run of the ECO layout::

    close: before slow setup 7.9 ps (tns 0.0 ps), hold 19.6 ps
    close: before fast setup 200.5 ps (tns 0.0 ps), hold 2.7 ps
    close: 964 router markers, 605 nets, 5160 cells under them
    close: 0 leaf buffers on 0 clock nets
    close: u_scheduler/started_q[178]$_SDFFE_PP0P_/SI short by 0.9 ps, behind HB1xp67_ASAP7_75t_R, moved 11.3 ps
    close: 1 delay cells on scan inputs
    close: 5216 nets rerouted
    close: 0 router markers left

Its detailed route, in a fresh session, went from 9,408 violations at the
first iteration to 549, 337 and 5, and to none, in 20.6 minutes. The
finishing stage after it, with the flow's own extraction::

    finish: clk_core slow insertion 591.7 ps mean, 563.1 to 657.5 ps over 9634 registers
    finish: clk_core fast insertion 405.0 ps mean, 359.9 to 454.7 ps over 9634 registers
    finish: slow setup 8.9 ps (tns 0.0 ps), hold 16.1 ps
    finish: fast setup 200.7 ps (tns 0.0 ps), hold 3.8 ps

The placement meets the specification's bound at placement (-35.7 ps
against -47 ps, ideal clocks), which release 1.0's top missed (-57.4 ps).
The top after its closing round, drawn by ``flow/scripts/picture.tcl``
from the final database, is ``pusch_combiner_mend.png`` (cell density).

Stopping make at the top's sign-off
-----------------------------------

A script waited for ``make signoff`` to reach ``signoff-top``, stopped it
and started ``make signoff-top JOBS=14 TOP_SIGNOFF_ARGS=--record``, then
``make views``. Its first ``kill`` failed (the shell's ``kill`` took no
``--``), so the stopped make's own ``signoff-side`` ran on for about a
minute beside the new one's, both writing the own checks' netlist. Both
``signoff-side`` makes were stopped, the files that they had written
since the closing round removed, and ``make signoff-side`` started again
alone at 23:09, with the out-of-memory score that ``signoff-top`` gives
it (``build/signoff_side/side_own.log``). The sign-off run itself was
not touched.

The top's whole sign-off
------------------------

``make signoff-top JOBS=14 TOP_SIGNOFF_ARGS=--record`` started the top's
whole sign-off at 23:07 (``build/signoff/pusch_combiner``, 14 jobs). It
had not ended when work stopped at 01:20, reading the second window; these checks had reported::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 103 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  bench        16 of 16 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  crossings    13 of 13 items passed, 1269 s
    PASS  rtl          7 of 7 items passed, 1530 s
    PASS  placement    4 of 4 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 4328 s
    PASS  lvs          7 of 7 items passed, 4438 s
    PASS  grid         9 of 9 items passed, 4840 s
    PASS  parasitics   3 of 3 items passed, 5695 s
    PASS  electrical   19 of 19 items passed, 5695 s
    PASS  slack        54 of 54 items passed, 5699 s
    PASS  corners      14 of 14 items passed, 5699 s
    PASS  sdc          30 of 30 items passed, 7166 s
    PASS  macros       19 of 19 items passed, 7178 s
    PASS  power        4 of 4 items passed, 7486 s

The crossing entries of the flush handshake and of the slot start counts
pass on the final netlist, and setup and hold are met in every mode and
corner, so the distributor's skip terms and the partition's write-back
path close on this layout. The routing check was still at work: its
first read of one window (``tile17``, over the west FIFO logic, x about
35 to 53 um, y about 48 to 58 um) found 38 router markers (11 corner
spacing, 15 end-of-line keep-out, 3 end-of-line spacing, 9 metal spacing,
on M3 and M4, between FIFO nets and between them and ``clk_fe``'s leaf
net), which the flow's router, after the closing round, had not reported;
it was reading that window again in six parts (5, 7, 48, 0, 0 and 15
markers) and had a second window (``tile21``) to read. ``ir``, ``clocks``,
``routing``, ``constrained``, ``exceptions``, ``levels``, ``goals`` and
``record`` had not reported, so
``runs/signoff.csv`` was not written and still holds release 1.0's
``top_close_2`` figures for the top. Why the closing round's router
reported no marker where sign-off finds them was not traced.

Own checks, gate-level runs and exit criteria
---------------------------------------------

``make signoff-side`` on the final databases of both levels, beside the
sign-off (from 23:09; it had not ended at the stop). The clamps and the physical check pass
(SLVT 1.2% in the partition, 4.8% in the top, 1.7% over both levels
without fill; partition utilization 54.0%; channels 10.02 um). The flat
check passes setup and hold in every mode at SS and FF and fails on the
clock targets alone::

    flat: clock clk_core func SS: 51368 register clock pins, insertion 554.9 to 657.5 ps, mean 583.6, skew 102.6 ps
    flat: clock clk_core: 300 port registers, mean 578.9 ps, farthest 9.7 ps from it
    flat: clock clk_fe: 286 port registers, mean 160.1 ps, farthest 7.9 ps from it
    flat: FAIL clock clk_core: insertion 657.5 ps over 595 ps
    flat: FAIL clock clk_core: skew 102.6 ps over 100 ps
    flat: func         SS setup worst      2.5 ps  total        0.0 ps  PASS
    flat: func         SS hold  worst     16.1 ps  total        0.0 ps  PASS
    flat: func_cmb_off SS setup worst      8.9 ps  total        0.0 ps  PASS
    flat: clock clk_core func FF: 51368 register clock pins, insertion 359.9 to 472.0 ps, mean 416.0, skew 112.0 ps
    flat: clock clk_core: 300 port registers, mean 408.5 ps, farthest 19.2 ps from it
    flat: func         FF hold  worst      3.8 ps  total        0.0 ps  PASS
    flat: func_cmb_off FF hold  worst      3.8 ps  total        0.0 ps  PASS
    flat: scan_shift   FF hold  worst      3.8 ps  total        0.0 ps  PASS
    CHECK FLAT TIMING FAIL

Against release 1.0 (557.9 to 662.6 ps, skew 104.7 ps at SS and 128.4 ps
at FF, port registers 29.7 ps) the insertion and skew are a few ps
smaller and the port registers much closer to their mean, but both clock
targets are still missed. The latest register at SS is in the scheduler
(``u_scheduler/ctx_entry_q[15][5]``), at FF a partition bank.

The gate-level runs on the final netlists, with the reset cases moved to
the flush round's later stop (``tests/gatesim/gen_gatesim_cases.py``)::

    gatesim-scan-lane: PASS
    gatesim-scan-top: PASS
    gatesim-lane-reset: PASS
    gatesim-reset: PASS
    gatesim-power: PASS
    gatesim-bist: PASS

The four-state reset run counts 42 egress beats with unknown content
(``gatesim: 42 egress beats with unknown content``), which that run counts
and does not judge (``tests/gatesim/README.md``); the power-aware and BIST
runs count none. Where the unknown data comes from was not traced, and
whether release 1.0's reset run counted such beats was not read.

The exit criteria (``make exit-criteria``) had reported isolation PASS at
the stop, with its self-test running and the other parts not yet run.
``make views`` waits for the sign-off and was not run on this layout.
