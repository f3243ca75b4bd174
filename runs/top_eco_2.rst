Top ECO 2
=========

The top's ECO round ran by ``make top-eco`` on ``top_route_7`` (commit
ecdc792, eight threads), with the parasitics that sign-off extracted in
``top_signoff_7``. It is the first round that opens the final database
itself. The round before it, on the same layout, had gone through a DEF
relink, lost the hierarchical net names that the extraction uses, and
timed the top 77 ps too well on setup and 39 ps too badly on hold
(``runs/timer_correlation.rst``). This round started from sign-off's own
figures::

    eco: before slow setup -43.8 ps (tns -116.0 ps), hold 4.9 ps
    eco: before fast setup 202.4 ps (tns 0.0 ps), hold -34.4 ps

Slew repair buffered 27 nets, setup repair resized 14 cells (12 of them to a
faster threshold voltage) and brought setup to +6.2 ps on the estimate, and
hold repair found 351 endpoints (the distributor's beat registers into
``g_link[0]``'s first stage, and scan inputs between the links). It left
one scan input, ``g_link[0].u_link/lane_ctx_data[14]`` (SI), at -30.0 ps
(RSZ-0064). The round rerouted 1,288 nets. Its first detailed route stopped
on a pin without an access point::

    eco: attempt 1, g_ingress\[2\].u_fifo/third_user\[1\]$_DFF_P_/SI had no access point

The second attempt, with the wires of that cell's four nets dropped as
well, routed in 27 minutes but ended its 60 iterations with 87 markers: 59
shorts, mostly on M2, and spacing rules on M2, M3, V3 and V5. Almost all
of them lie where the hold buffers were packed, around the distributor and
``g_ingress[2]``'s read side (x 55 to 80 um, y 70 to 100 um), between the
new buffers' nets and their neighbours.

The finishing stage read, with the flow's own extraction:

=====================  ===========================  =========================
figure                 before (``top_route_7``)     after the round
=====================  ===========================  =========================
setup SS               -43.8 ps (tns -0.12 ns)      -11.6 ps (tns -0.01 ns)
hold SS                +4.9 ps                      +21.5 ps
hold FF                -34.4 ps                     +7.7 ps
clk_core SS            566.7 to 724.5 ps            566.5 to 724.5 ps
router markers         0                            87
=====================  ===========================  =========================

The layout is therefore not clean. The markers come from packing several
hundred hold buffers into the densest part of the south strip, which is
the same congestion that stopped ``top_eco_1``; the layout built after this
one (``top_route_8``) removes most of those misses at their cause.

A whole sign-off of this layout was started and stopped by the machine's
out-of-memory killer after 1 h 48 min (lock, design, bench, coverage,
mutants, gatesim, power, placement and grid had passed), when a gate-level
compile of the exit criteria (``ivl``, 12 GB) ran beside it and the
layout's detailed routing. A partial run followed (``top_signoff_8``,
``--only parasitics,corners,slack,clocks,electrical,macros,ir,rtl,levels``)::

    PASS  rtl          7 of 7 items passed, 636 s
    PASS  parasitics   3 of 3 items passed, 5429 s
    FAIL  electrical   19 of 20 items passed, 5429 s
            fail pending/*: nothing fails under the pending row pusch_combiner:electrical: remove the row
    OPEN  slack        45 of 54 items passed, 5435 s
            fail hold/func/FF: -0.020973 ns (at least 0), g_link[2].u_link/lane_in_sym[3]$_DFF_P_/QN to g_link[3].u_link/first_sym[3]$_DFF_P_/SI; 6 of 23540 endpoints miss
    PASS  corners      14 of 14 items passed, 5435 s

Setup passes at every corner in every mode, and no pin breaks the slew,
capacitance or fanout limits (the electrical check failed only on its
stale pending row, since removed). Hold misses only on scan inputs from
``g_link[2]``'s input registers into ``g_link[3]``'s first stage: -6.8 ps
at SS and -17.9 ps at TT on 2 endpoints, -21.0 ps at FF on 6. They are
scan inputs like the one that the round's hold repair left (RSZ-0064), and
the round timed its rerouted nets on global-route estimates. A delay cell
on each such SI pin by ``insert_buffer -load_pins`` is the next step.

The other checks of ``top_signoff_8``: clocks pass 21 of 24 items, with
255.2 ps of clock-pin slew at TT on 26 pins of the links' first stages as
before the round; macros failed only on their stale pending row (the top's
partition views now match), since removed; the ``ir`` check read 3.88% on
``VDD`` (worst at the FIFO register files) and 1.28% on ``VDD_CMB``, and
its ``VSS`` solve and the levels check had not ended when this was
written.

The exit criteria ran on this layout's final netlist with the partition's
(``make exit-criteria``): isolation with its selftests, clamps with their
nine bad cases, and BIST on all 22 macros (``bist_done`` after 2,577
cycles, ``bist_fail`` 0, and a fault in one word of each macro kind
raising ``bist_fail``) and the scan shift through all 19 chains pass::

    EXIT CRITERIA PASS: 6 of 6 parts

