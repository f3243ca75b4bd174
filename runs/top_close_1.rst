Top closing round 1
===================

The ECO round on ``top_route_7`` (``top_eco_2``) met setup in sign-off, but
left hold on scan inputs into ``g_link[3]``'s first stage (-21.0 ps at
FF), 26 clock pins of the links' first stages over the 60 ps slew limit
(255.2 ps at TT) and 87 router markers where its hold buffers were packed
(``top_signoff_8``). The closing round (``flow/pusch_combiner/close.tcl``,
``make top-close``, commit c2cc881, eight threads) mends these three on
the final database, on sign-off's extraction of ``top_eco_2``. It ran in
``build/flow`` with the same commands that ``make top-close`` gives, since
that folder's earlier stages were built from older scripts.

Why the flow missed the scan inputs
-----------------------------------

Sign-off's extraction names one clock net of a gate clone with a slash
inside its flat name, and the flow's timer does not find it::

    [WARNING STA-1650] .../SS.spef line 5479769, net clonenet_1_g_link\[3\].u_link/first_clock_clone_1 not found.

That net clocks ``g_link[3]``'s first stage, so the flow timed those
registers' clock without its 154 um of wire and read their scan inputs'
hold 75 ps better than sign-off::

    close: g_link[3].u_link/first_sym[3]$_DFF_P_/SI holds -21.0 ps in sign-off, 54.5 ps here

The round therefore takes each scan input's shortfall from sign-off's own
timing reports of the layout (every mode and corner), frees the scan
enable, puts a delay cell at the pin and grows it until the flow sees the
pin move by the shortfall. The flow found two more scan inputs on its own.
At its end the round renames the clone's net without the slash, so that
the next extraction annotates it in the flow too.

What the round did
------------------

=================================  ==================================================
step                               result
=================================  ==================================================
clock leaves with a pin over       43 pins at SS, on 6 nets (4 of the links' first
60 ps at SS                        stages, the clone among them, and one ``clk_fe``
                                   leaf); 14 leaf buffers, one for each group of sinks
                                   within 20 um
scan inputs short of 8 ps          13 delay cells (2 HB3, 1 HB2, 10 HB1), 11 from
                                   sign-off's reports and 2 found by the flow
setup repair                       -14.7 ps after the leaf buffers to +8.0 ps
router markers                     87 markers, 121 nets, 1,360 cells under them given
                                   a site of room; displacement at most 3 um
detailed route                     1,786 nets rerouted, 0 markers, 24 minutes
=================================  ==================================================

The finishing stage read, with the flow's own extraction:

=====================  ========================  =========================
figure                 ``top_eco_2``             ``top_close_1``
=====================  ========================  =========================
setup SS               -11.6 ps                  +8.1 ps
hold SS                +21.5 ps                  +21.8 ps
hold FF                +7.7 ps                   +4.5 ps
clk_core SS            566.5 to 724.5 ps         569.3 to 725.9 ps
router markers         87                        0
=====================  ========================  =========================

The own checks on the final netlists (``make checks CHECKS_STAGE=final``,
this layout and the partition of ``lane_eco_6``) pass the clamps and the
physical figures. Flat timing fails: ``func`` setup -1.9 ps at SS, hold on
scan shift -5.5 ps (SS) and -13.7 ps (FF), and the clock targets
(insertion 725.9 ps against 595 ps, skew 145.3 ps against 100 ps, port
registers 32.1 ps from their mean against 30 ps at SS, 36.2 ps at FF).

Sign-off
--------

The whole sign-off of this layout (``top_signoff_9``, ``signoff run
signoff/pusch_combiner.toml -j 8``, 3 h 28 min, with a second top's
placement and routing beside it) is the first whole run since
``top_signoff_3``::

    FAIL  slack        54 of 55 items passed, 7878 s
            fail pending/*: nothing fails under the pending row pusch_combiner:slack: remove the row
    OPEN  drc          3 of 5 items passed, 10204 s
            fail rule/M6.W.3: 52 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    OPEN  ir           1 of 3 items passed, 10315 s
            fail drop/VDD: 3.8783 % (at most 2), 27.1 mV at g_ingress[1].u_fifo/u_regfile/u_macro (5.26, 48.48)
            fail drop/VSS: 3.6599 % (at most 2), 25.6 mV at g_ingress[0].u_fifo/u_regfile/u_macro (5.26, 16.08)
    OPEN  clocks       22 of 24 items passed, 11558 s
            fail port_skew/func/FF/clk_core: 0.04797 ns (at most 0.04705), g_ingress[0].u_fifo/g_pointer_sync[6].u_write_sync/stage[0]$_SDFF_PN0_/CLK
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row pusch_combiner:levels: remove the row
    FAIL  record       13 of 18 items passed, 0 s
    SIGNOFF FAIL pusch_combiner (not signed off): 24 passed; failed: slack, levels, record; open: ir, drc, clocks

Setup and hold pass in every mode at every corner (+5.8 ps and +4.5 ps),
and the slack and levels rows were removed. The clock-pin slew passes; one
port register of ``clk_core`` lies 0.9 ps outside its window at FF. LVS,
routing, electrical, macros, placement, grid and the RTL pairing pass. The
drop is that of the old grid, since this layout predates the FIFO files'
move. The DRC markers lie along the clock trunk (y = 96.9 to 97.5 um and
the run north from the pin at x = 30 um), whose rule was twice the minimum
width, an even multiple that the deck forbids on M6 and M7. The trunk's
rule is now three times the minimum width (commit 35188e1), which takes
effect at the next tree. The record check fails because the main figures
moved from those of ``top_signoff_3`` in ``runs/signoff.csv``, and a run
with ``--record`` was not made.

=====================  ==========================  ==========================
figure                 ``top_signoff_8``           ``top_signoff_9``
                       (``top_eco_2``, partial)    (``top_close_1``, whole)
=====================  ==========================  ==========================
setup                  +1.6 ps                     +5.8 ps
hold                   -21.0 ps (FF, 6 SI pins)    +4.5 ps
clock-pin slew (TT)    255.2 ps at 26 pins         passes
port-register skew     passes                      47.97 ps against 47.05 ps
drop VDD, VSS          3.88%, not read             3.88%, 3.66%
DRC                    not run                     54 markers (M6.W.3, M7.W.3)
LVS                    not run                     passes
=====================  ==========================  ==========================
