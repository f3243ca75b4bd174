The partition's tree and rounds for the build of the mended RTL
===============================================================

The build folder that held ``lane_mend_3`` and ``top_mend_2`` was lost, so
``make signoff`` started both levels again from synthesis on the RTL of
``runs/rtl_mend_2.rst`` (unchanged since). Synthesis, floorplan and
placement gave the same figures as ``lane_mend_3`` (94,570 cells, -47.1 ps
of setup after placement with ideal clocks, the tree stage of the
committed script -0.7 ps after repair), which shows that those stages
repeat at four threads. This record covers what changed after placement,
and why.

Why the partition's tree had to change
--------------------------------------

``top_mend_2`` read ``clk_core`` at 571.6 to 685.7 ps at SS in its
finishing stage, against the 554.9 to 657.5 ps that the project's flat
check read on ``top_mend_1`` (the figure that the pending row
``clock_targets`` gives for the miss). The partition's registers were
reached 41 ps later than in ``lane_mend_1``, and its latest at 377.6 ps.
A study of the tree stage of ``lane_mend_3`` (placement estimates, each
register classed by the first clock gate above it) read:

============================  =========  ====================  ============================
registers                     count      arrival at SS         above them
============================  =========  ====================  ============================
behind the pipeline gate      6,128      252.1 to 294.8 ps     the gate on the clock pin's
                                                               net
behind the 96 small gates     5,184      305 to 337 ps         gates at 254 to 276 ps, up to
                                                               three delay buffers deep
ungated (most port            429        331.8 to 377.3 ps     a chain of five delay buffers
registers among them)                                          on the clock pin's net
============================  =========  ====================  ============================

The tree builder pads branches with chains of delay buffers (BUFx24 of
SLVT, about 21 ps each) to meet the pipeline gate's tree as it hangs when
the tree is built, at a leaf. The tree stage then moves that gate onto the
clock pin's net, 50 ps earlier, and took as many buffers off every chain as
that gain (two each). That left every padded branch late against the
pipeline gate's registers, and the ungated registers 55 ps after the mean.

The tree stage now aligns the chains (``flow/scripts/cts.tcl``, chain
alignment): buffers come off the head of each chain until the mean of the
registers below it lies nearest the mean of the registers below no chain;
a bank whose clock buffer hangs below a trimmed chain gets as many delay
buffers ahead of that buffer, so that the banks keep the clock against
which their write paths were placed. Two versions were run:

==============================  ======================  ======================  ======================
tree stage, SS, placement       as committed before     register chain only     every chain
estimates                       (``lane_mend_3``)       (``lane_mend_4``)       (``lane_mend_5``)
==============================  ======================  ======================  ======================
registers                       252.1 to 377.3 ps       252.1 to 343.8 ps       252.4 to 311.0 ps
mean                            295.6 ps                293.9 ps                275.9 ps
buffers taken off               8                       8 + 2                   8 + 10
banks' clock                    386.2 to 389.9 ps       393.6 to 397.3 ps       396.1 to 400.5 ps
setup before repair             -90.5 ps (-5.88 ns)     -117.7 ps (-1.29 ns)    -161.9 ps (-0.87 ns)
hold before repair, SS / FF     -129.8 / -109.6 ps      -88.0 / -95.5 ps        -54.7 / -96.3 ps
setup after repair              -0.7 ps (-0.7 ps)       -18.6 ps (-0.28 ns)     -58.6 ps (-2.47 ns)
hold after repair, SS / FF      -49.5 / -72.0 ps        -7.7 / -44.2 ps         +14.4 / +8.0 ps
==============================  ======================  ======================  ======================

The setup that the tree stage leaves in ``lane_mend_5`` is on the banks'
paths: from bank 0's read data through the BIST's 512-bit compare to
``u_bist/bist_fail`` (-58.6 ps; that register is ungated and came about
90 ps earlier) and from ``u_accumulator/add_odd_select[4]`` to the banks'
write data (-54.1 ps). The tree stage's repair is bounded to the worst tenth
of the failing endpoints and 500 moves; the routing stage repairs again.

Upsizing the 96 small gates from ICGx1 to ICGx2 or ICGx3 (a study on
``lane_mend_4`` after its ECO round, with the flow's extraction) moved the
mean by 2.4 ps and the latest register not at all, so the gates' drive is
not what makes those registers late.

``lane_mend_4``: the register chain alone
-----------------------------------------

``make signoff JOBS=8`` at commit 98de842 (the tree stage's output taken
from a run of the same script and thread count outside the build folder).
The routing stage ran on eight threads from here on (``flow/flow.mk``).

==============================  =========================================
stage                           figure
==============================  =========================================
global route                    no overflow; setup -195.4 ps at SS before
                                repair (-17.2 ns), -14.3 ps after
                                (-25.0 ps, ``u_bist/bist_fail`` alone);
                                hold +19.6 ps at SS, -38.2 ps at FF (the
                                hold repair stopped at its 1% buffer
                                budget, RSZ-0060)
detailed route                  53 min on eight threads, 42,637 markers
                                after the first iteration, 0 after the
                                sixth; 818,930 um of wire
finishing stage (flow's         ``clk_core`` 249.5 to 354.3 ps at SS
extraction)                     (mean 300.2 ps); setup -45.2 ps at SS
                                (-0.73 ns), hold -26.3 ps at FF
ECO round (sign-off's           14 leaf buffers on 4 leaf nets (119 clock
extraction)                     pins over 50 ps of slew at SS), 377 nets
                                rerouted; the round's route stopped on
                                DRT-1231 (``u_context/u_touch/mark[39]``),
                                and the first routing pass, in a session of
                                its own, routed clean in 21 min
after the ECO round (flow's     ``clk_core`` 249.5 to 372.0 ps at SS (the
extraction)                     leaf buffers add up to 18 ps); setup
                                -15.6 ps (-20.1 ps), hold -17.2 ps at FF
port clock round (sign-off's    port registers -30.1 to +71.6 ps from the
extraction of the ECO round)    mean at SS, 26 over 47.05 ps (the leaf
                                buffers' registers); 27 moved onto their
                                own branch, tapped at
                                ``clkbuf_regs_0_clk_core``, expected within
                                39.0 ps at SS and FF once routed; the
                                round's route stopped on DRT-1231 and its
                                first routing pass routed clean in 15 min
closing round (sign-off's       port registers -30.0 to +36.0 ps at SS,
extraction of the port clock    -20.5 to +40.0 ps at FF; 7 input-path hold
round)                          buffers removed (845 kept), 2 nets joined
                                and routed again globally, no GRT-0703;
                                no register clocked later; setup +10.0 ps
                                and hold +21.8 ps (SS), +8.0 ps (FF) after
                                repair on the rerouted nets' global routes;
                                39 nets rerouted, routing pass clean
after the closing round         ``clk_core`` 249.7 to 354.3 ps at SS (mean
(flow's extraction)             300.4 ps); setup -25.7 ps at SS (one
                                endpoint), hold +8.0 ps at FF
whole sign-off (no record,      SIGNOFF FAIL, 24 checks passed; failed:
34 min on six jobs)             ``slack`` (setup -25.7 ps at SS, bank 0's
                                ``rd_out[74]`` to ``u_bist/bist_fail``),
                                ``clocks`` (clock pin slew 98.8 ps at TT
                                on ``u_output/out_data[3]``, 27 pins over
                                60 ps: the port clock round's branch),
                                ``electrical`` (slew 351.5 ps at SS on 6
                                pins of ``u_correlator``'s scan path),
                                ``ir`` (static drop 0.52% on VDD and
                                0.73% on VSS against 0.4%, at
                                ``bank_clock_buffer_1_delay_0``) and
                                ``record`` (the figures of the previous
                                RTL's layout)
==============================  =========================================

The closing round's repair read +10.0 ps on the global routes of the nets
it changed, where the routed round read -25.7 ps on the BIST path, in the
flow's extraction and in sign-off's alike. The static drop lies on the
two BUFx24 that the chain alignment puts ahead of each bank's clock
buffer, in the core's top rows.

The top on ``lane_mend_4``'s views (a study)
--------------------------------------------

The top's stages from floorplan to the tree were run outside the build
folder, on four threads (the build's top runs on eight), on the views that
``lane_mend_4``'s finishing stage wrote (before its rounds), with the
scripts of commit cf04707:

==============================  ==============================================
stage                           figure
==============================  ==============================================
placement                       -93.5 ps of setup at SS (ideal clocks)
tree, repaired (global route    ``clk_core`` 585.0 to 674.8 ps at SS over the
estimates)                      top's 9,637 registers (mean 604.3 ps), the
                                partitions' registers at 607.8 ps; setup
                                -30.2 ps at SS, hold +11.7 ps (SS) and +9.6 ps
                                (FF)
==============================  ==============================================

``top_mend_2`` read 569.4 to 672.4 ps at the same stage, and
``top_mend_1`` 548.9 to 639.7 ps, whose finishing stage then read 563.1 to
657.5 ps and whose flat check read the same latest sink (a scheduler
register). The top balances its own registers to the partitions' mean
latency, so the latest sink of the chip is the top's own and follows that
mean: the partition's mean has to come down, not only its latest register.
That is what the alignment of every chain does (``lane_mend_5``: mean
275.9 ps at the tree stage against 293.9 ps).

``lane_mend_5``: every chain aligned
------------------------------------

``make lane-final`` at commit e8ac3d5 on eight routing threads, in a
build folder of its own, from the same placement (-47.1 ps of setup with
ideal clocks after detailed placement, the figure of ``lane_mend_3``);
then, in the build folder, the rounds as ``make signoff`` runs them.

==============================  =========================================
stage                           figure
==============================  =========================================
tree stage                      as in the table above: 252.4 to 311.0 ps
                                at SS (mean 275.9 ps); after repair setup
                                -58.6 ps (-2.47 ns), hold +14.4 ps (SS),
                                +8.0 ps (FF); four chains trimmed by 1, 3,
                                2 and 4 buffers, each bank behind four
                                delay buffers
global route                    no overflow; setup -224.4 ps before repair
                                (-19.3 ns), -62.3 ps after (-65.8 ps,
                                three endpoints); hold +22.4 ps (SS),
                                +10.9 ps (FF)
detailed route                  47 min on eight threads, 43,240 markers
                                after the first iteration, 0 after the
                                eighth; 823,736 um of wire
finishing stage (flow's         ``clk_core`` 245.8 to 341.0 ps at SS
extraction)                     (mean 279.5 ps), 150.9 to 230.4 ps at FF
                                (mean 175.5 ps); setup -61.1 ps at SS
                                (-0.72 ns), hold -20.4 ps at FF
sign-off on the routed layout   ``slack``: setup -61.1 ps at SS (bank 0's
(``--only slack,clocks,``       ``rd_out[74]`` to ``u_bist/bist_fail``,
``electrical,ir``)              57 endpoints), hold -20.4 ps at FF (329
                                endpoints); ``clocks``: clock pin slew
                                176.7 ps at TT, 52 pins over 60 ps;
                                ``electrical``: slew up to 416.9 ps at SS
                                on 74 pins, one pin 0.4 fF over its
                                capacitance; ``ir``: 0.62% on VDD and
                                0.82% on VSS at
                                ``bank_clock_buffer_1_delay_0``
ECO round (sign-off's           17 leaf buffers on 5 leaf nets (62 clock
extraction)                     pins over 60 ps of slew at SS); repair:
                                55 nets for slew and capacitance, setup to
                                -8.8 ps on ``u_bist/bist_fail``, 816 hold
                                buffers; 1,719 nets rerouted; the round's
                                route stopped on DRT-1231 and its first
                                routing pass routed clean in 19 min
after the ECO round (flow's     ``clk_core`` 246.0 to 341.6 ps at SS
extraction)                     (mean 280.4 ps); setup -60.5 ps at SS (one
                                endpoint, ``u_bist/bist_fail``), hold
                                -0.1 ps at FF
port clock round (sign-off's    port registers -34.4 to +29.2 ps from the
extraction of the ECO round)    mean at SS, -22.7 to +38.1 ps at FF; none
                                more than 35 ps late, the layout stands
closing round, first run        the sixteen bank delay buffers to BUFx4
(commit ab51f93, sign-off's     (setup -60.5 to -52.7 ps); one hold buffer
extraction of the port clock    (HB1xp67 of RVT) on ``u_bist/bist_fail``'s
round)                          clock pin, 26.1 ps later at SS and 11.3 ps
                                at FF (-31.7 ps); repair to +10.1 ps at SS,
                                hold +13.1 ps (SS), +8.0 ps (FF); 100 nets
                                rerouted, routing pass clean
after it (flow's extraction)    setup -26.5 ps at SS (bank 0 to
                                ``u_bist/bist_fail``, one endpoint), hold
                                +8.0 ps at FF; the hold buffer read 29.1 ps
closing round, second run       the layout of the port clock round's
(commit 6ef8e4f, from the       finishing stage made again from its
port clock round's layout)      database; the same swap; two hold buffers
                                in a row on ``u_bist/bist_fail``'s clock
                                pin, 50.5 ps later at SS and 23.1 ps at FF
                                (-9.3 ps, other endpoints); repair to
                                +10.1 ps at SS, hold +13.1 ps (SS),
                                +8.0 ps (FF); 101 nets rerouted in 11 min,
                                routing pass clean
after it (flow's extraction)    ``clk_core`` 246.0 to 341.6 ps at SS
                                (mean 280.4 ps), 151.3 to 230.6 ps at FF
                                (mean 175.9 ps); setup +1.7 ps at SS, hold
                                +5.1 ps at FF
==============================  =========================================

The static drop lies on the stacks of four BUFx24 that the chain
alignment puts ahead of each bank's clock buffer, in the core's top rows.
The flow's own grid analysis of the routed layout (``analyze_power_grid``
on VDD at SS, its default sources) read 0.6957 V at
``bank_clock_buffer_1_delay_0``, as sign-off did (0.6957 V), and 0.6989 V
with the sixteen cells swapped to BUFx4 of the same Vt. On that layout's
extraction the swap puts the banks' clock 8.6 to 9.9 ps earlier at SS and
13.8 to 15.2 ps earlier at FF (BUFx2 to BUFx16f read 355 to 391 ps at SS
against 401 ps; BUFx4 came nearest). The closing round now makes that swap
(``flow/combiner_lane/close.tcl``).

The BIST path runs from a bank at one side of the core through the
512-bit compare to ``u_bist/bist_fail``: 240 ps of the bank's clock to
output, then an AOI21 and an OR4 each driving 15 to 24 fF of wire (114 and
118 ps of slew), 550 ps of logic and wire in all, launched by a bank
clocked 120 ps after the mean and captured by a register 36 ps before it.
Setup repair on the rerouted nets' global routes read -8.8 ps (ECO round)
and +10.0 ps (``lane_mend_4``'s closing round), where the routed rounds
read -60.5 ps and -25.7 ps. The closing round now first clocks a register
under its 10 ps margin later through one buffer on its clock pin (up to a
hold buffer of one stage), within the window of a port register, and then
repairs. Once routed, the first run's single hold buffer left the
endpoint at -26.5 ps, where the repair had read +10.1 ps; the closing
round now puts up to three buffers in a row on the clock pin while the
endpoint stays short and the window allows, and the second run, with two,
routed to +1.7 ps.

Sign-off of the closing round's layout, and the electrical round
----------------------------------------------------------------

The partition's whole sign-off with ``--record`` (``make signoff-lane
JOBS=8 LANE_SIGNOFF_ARGS=--record``, commit 6ef8e4f's scripts, 36 min on
six jobs beside the top's build) gave SIGNOFF FAIL with 27 checks passed
and one failed, ``electrical``: 29 pins over Liberty's 320 ps of slew at
SS (up to 340.7 ps, on ``u_derotator/g_output[3].u_first_tree``), 6 at TT
and 7 at FF, and ``u_bist/_1189_/Y`` (an AOI21x1) at 23.38 fF against
23.04 fF. The other figures of that run: setup +1.7 ps at SS, hold
+5.1 ps at FF (the flow's finishing stage read the same); ``clk_core`` at
280.4 ps mean at SS, skew 95.6 ps, every port register within 34.4 ps of
the mean at SS and 38.1 ps at FF (bar 47.05 ps), clock pin slew 53.8 ps at
TT (bar 60 ps); static drop 0.26% on VDD and 0.30% on VSS at
``clkbuf_leaf_16_clk_core_regs`` (bar 0.4%); 54.5 mW. Its figures were
not kept in ``runs/signoff.csv``, since the run failed.

The flow's timer, on sign-off's extraction of that layout, read the same
29 pins; ``repair_design`` found 32 slew and one capacitance violation on
them and changed nothing (EST-0027: it timed its repairs on wire load
models). The electrical round (``flow/combiner_lane/mend.tcl``, commit
c53b10b), on sign-off's extraction of the closing round's layout, puts a
BUFx6f of LVT on each of the 11 nets: beside the driver, taking all loads,
for a logic cell or register driver (8 nets), and at the centre of the
loads over the limit for a strong buffer (3 nets, 5 to 8 of 21 to 33
loads); hold repair to 8 ps put one hold buffer on the one endpoint
under it and brought FF from +5.1 to +8.0 ps (SS +13.6 ps). The flow's timer then read no pin over a limit; 24
nets were rerouted.

The top on the closing round's views
------------------------------------

``make signoff-lane`` runs the top's build beside the partition's
sign-off. On the closing round's views (commit 6ef8e4f) it reached its
tree: -20.4 ps of setup at SS after detailed placement (ideal clocks),
-75.2 ps after global placement; ``clk_core`` 569.4 to 667.8 ps at SS
(mean 592.9 ps) on global routes before repair, 556.7 to 653.8 ps (mean
583.0 ps) after it, the partitions' registers at 586.2 ps; setup
-18.9 ps at SS (-1.27 ns), hold +12.2 ps (SS) and +7.7 ps (FF), 60,102
cells. It was stopped at the start of its routing stage, since the
electrical round changes the partition's views, on which the top is
built again.

The partition's sign-off
------------------------

The whole sign-off of the electrical round's layout, with ``--record``
(``make signoff-lane JOBS=8 LANE_SIGNOFF_ARGS=--record LANE_SIDE_JOBS=8
TOP_FINAL_MAKE=true`` at commit 6a4472e, whose flow scripts are those of
c53b10b; 25 min on eight jobs, with CI and the top's build beside it),
gave SIGNOFF PASS with 28 checks (``record`` not applicable under
``--record``; frozen, antenna, rebuilt, levels and faults not applicable).
Its figures, now in ``runs/signoff.csv``: setup +5.1 ps at SS, hold
+8.0 ps at FF (+13.5 ps at SS); ``clk_core`` at 280.0 ps mean at SS
(210.6 ps at TT, 175.7 ps at FF), skew 95.7 ps, every port register within
34.5 ps of the mean at SS and 38.1 ps at FF (bar 47.05 ps), clock pin slew
53.8 ps at TT (bar 60 ps); static drop 0.26% on VDD and 0.30% on VSS at
``clkbuf_leaf_16_clk_core_regs`` (bar 0.4%); 54.5 mW; 15,307 um2 of
cells, 823,973 um of wire; electrical 13 of 13, slack 36 of 36, bench 15
of 15, mutants with the four survivors listed before.

The top's build was started again on the electrical round's views beside
that run (``make top-final``, eight threads as before). Global placement
read -115.7 ps of setup (-75.2 ps on the closing round's views) and
detailed placement -116.0 ps (-20.4 ps), with ideal clocks, though the
views differ only by the electrical round's eleven buffers inside the
partition; the cause was not traced. Its tree: ``clk_core`` 566.7 to
653.1 ps at SS (mean 584.6 ps) after repair, on global routes, the
partitions' registers at 585.1 ps; setup -33.0 ps at SS (-3.47 ns), hold
+12.8 ps (SS) and +9.6 ps (FF). Global route: no overflow, setup
-143.8 ps at SS before repair and 0.0 ps after it (no endpoint short),
hold +12.1 ps (SS) and +11.4 ps (FF). Detailed route: 28 min on eight
threads, 0 DRC violations. Finishing stage (the flow's extraction):
``clk_core`` 576.5 to 666.6 ps at SS (mean 600.0 ps), 368.9 to 457.5 ps at
FF; setup +5.5 ps at SS, hold -21.7 ps at FF, before the top's ECO and
closing rounds, which have not run. The latest register is 9.1 ps later
than the 657.5 ps of the pending row ``clock_targets``.
