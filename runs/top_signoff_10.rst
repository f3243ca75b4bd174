Top sign-off 10
===============

``top_signoff_10`` is the whole sign-off of ``top_close_2`` (``top_route_10``
after its ECO round ``top_eco_3`` and closing round ``top_close_2``, commit
c3e8587 and the recipe of ``make signoff``), with the partition of
``lane_eco_6``, run with only small jobs beside it::

    signoff run signoff/pusch_combiner.toml --record -j 14 --out build/signoff/top_signoff_10

Sign-off ran from the checkout at commit e7e752b. Beside it ran the
project's flat check on the layout (``checks_11``, with the check's scan
shift fix of commit 9540467) and the exit criteria (``exit_close2``), and
the flat check's one setup miss showed that the partition's timing views
leave out on-chip variation in their setup and hold constraints (commit
0792cfe).

Sign-off
--------

The run took 3 h 18 min (12:13 to 15:31) and ended::

    SIGNOFF FAIL pusch_combiner (not signed off): 26 passed; failed: routing, clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=============  ==========================================================================
check          result on ``top_close_2``
=============  ==========================================================================
slack          pass, 54 of 54: setup +6.3 ps (func, SS), hold +3.7 ps (FF) in every mode
drc            pass on 493 of 2,465 windows, no judged marker; the trunk's width markers
               of ``top_close_1`` are gone
clocks         every clock item passes (port registers within 46.6 ps of the mean against
               47.05 ps, skew 92.4 ps among the top's registers, clock-pin slew 49.7 ps at
               TT); it failed only on its pending row, which nothing failed under any
               more, and the row was removed
ir             open: ``VDD`` 2.26% (15.8 mV at lane 2's FIFO register file), ``VSS`` 1.96%
               and ``VDD_CMB`` 1.28% pass (estimates on the memories' assumed powers)
routing        fail: one M6 spacing marker between ``clknet_0_core_tap_1_registers`` and
               the trunk's ``core_trunk_1`` at (45.13, 92.74) um, 0.10 x 0.06 um; 702,937
               um of wire
power          264.2 mW in the workload (235.8 mW of it the partitions and memories,
               estimates)
lvs, macros,   pass
electrical,
levels, rtl,
equiv, others
record         the run's 16 figures were written to ``runs/signoff.csv`` (``--record``)
=============  ==========================================================================

The routing marker::

    violation type: Metal Spacing
        srcs: net:clknet_0_core_tap_1_registers net:core_trunk_1
        bbox = (45.0840, 92.7040) - (45.1840, 92.7680) on Layer M6

The closing round's detailed route ended with no marker, and sign-off's
DRC windows show none there. The marker is 64 nm tall, the trunk rule's
double spacing, while the technology LEF's spacing table asks 72 nm
beside a wire wider than 33 nm on M6 and M7; the router kept to the rule,
and sign-off holds nets with a non-default rule to the LEF. The trunk's
rule now spaces at three times the minimum, 96 nm (commit 775627a, with
the specification's Clock distribution section). It was not mended on
this layout (``signoff/pending``).

Flat check (checks_11)
----------------------

``make check-flat-timing CHECKS_STAGE=final CHECKS_OUT=build/checks_11
CHECKS_THREADS=2`` on the final databases of ``top_close_2`` and
``lane_eco_6`` (each mode and corner in a session of its own, about ten
minutes each):

============  ======  =============  ============  =====================  ===========  ==================
mode          corner  setup (ps)     hold (ps)     clk_core insertion     skew (ps)    port registers
============  ======  =============  ============  =====================  ===========  ==================
func          SS      -15.4          +8.3          542.0 to 648.2 ps      106.2        12.8 ps from mean
func          FF      +184.6         +3.7          352.3 to 478.3 ps      125.9        10.9 ps
func_cmb_off  SS      +8.9           +8.3          553.6 to 646.0 ps      92.4         12.8 ps
func_cmb_off  FF      +199.9         +3.7          352.3 to 437.7 ps      85.4         10.9 ps
scan_shift    SS      +8,948.6       +8.3          542.0 to 648.2 ps      106.2        12.8 ps
scan_shift    FF      +9,220.8       +3.7          352.3 to 478.3 ps      125.9        10.9 ps
============  ======  =============  ============  =====================  ===========  ==================

``clk_fe`` reaches its 1,462 register pins at 150.0 to 221.2 ps at SS
(92.5 to 136.5 ps at FF), with its port registers within 5.5 ps of their
mean. The check fails on ``clk_core``'s insertion (648.2 ps against
595 ps) and skew (106.2 ps and 125.9 ps against 100 ps), and on one setup
endpoint in ``func`` at SS.

The scan shift hold misses of ``top_eco_3`` (-8.1 ps at SS, -16.2 ps at
FF) were the check's own. With ``scan_en`` held at 1, every clock gate's
SE is a constant 1, and OpenSTA passes no clock edge through such a gate,
so the session clocked only 4,679 of 51,252 ``clk_core`` and 438 of 1,462
``clk_fe`` register pins; the mean arrival that the SDC's port budgets
follow then stood about 20 ps early. The check now holds SE at 0 on each
gate's own pin ahead of the SDC in scan shift (the gate's CLK to GCLK arc
is the same), and prints::

    flat: SE held at 0 on 712 clock gates, so their clocks pass in scan shift
    flat: clock clk_core scan_shift FF: 51252 register clock pins, insertion 352.3 to 478.3 ps, mean 407.9, skew 125.9 ps

Scan shift hold then reads +8.3 ps at SS and +3.7 ps at FF, as sign-off
does. The check's bad cases (``make check-flat-timing-fail-once
CHECKS_OUT=build/checks_fo``, on the placed databases) now include one
whose clock gate cells match nothing, and every case failed as it
should::

    flat_missing: caught, flat: FAIL missing file /work/main/build/checks_fo/missing.v
    flat_no_spef: caught, flat: FAIL missing file /work/main/build/checks_fo/missing.spef
    flat_partial_spef: caught, flat: FAIL 364575 loaded drivers without parasitics, listed in /work/main/build/checks_fo/selftest/func_SS_unannotated.rpt
    flat_clock_limits: caught, flat: FAIL clock clk_core: insertion 26293.6 ps over 100 ps
    flat_scan_gates: caught, flat: FAIL no clock gate found for scan shift

The partition's views and on-chip variation
-------------------------------------------

The remaining setup miss is ``scan_in[13]`` into a context register of
``u_lane3`` (through the partition's ``scan_in[1]``)::

    470.0 1086.5 ^ input external delay
    121.9 1208.4 ^ scan_in[13] (in)
    ...
     4.6 1448.2 ^ u_lane3/u_context/g_set[1].g_context[6].u_word0/value[49]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
           -15.4   slack (VIOLATED)

Sign-off times the same path through the partition's view at +6.3 ps,
with nearly the same reference register (``u_merge/g_entry[2]``'s at
620.4 ps against the flat session's 616.5 ps). The difference is the
view's setup constraint on ``scan_in[1]``: 6.7 ps at SS. A session on
``lane_eco_6`` wrote the view twice, with the SDC's derates and with them
reset, and both gave 6.7 ps, which is the path's internal data delay
(179.2 ps), setup time (26.5 ps) and clock delay (199.0 ps) without
derates. With the 5% derates the same pin needs 18.9 ps more.
write_timing_model leaves the derates out of its constraints, while the
top derates the view's delay arcs as it derates every cell, so sign-off at
the top saw every partition input up to 22 ps better than the chip.

``flow/scripts/view_ocv.tcl`` now widens each input's setup and hold
constraints in the view by the slack that the derates take from that
input's worst internal path, measured in the views session with the
input's delay set to zero against its clock. On ``lane_eco_6`` (views
written again into a study folder, ``build/flow_ocv``)::

    view_ocv: 168 constrained inputs, largest margin 22.2 ps setup, 22.5 ps hold; 0 negative differences taken as 0
    view_ocv: 168 constrained inputs, largest margin 16.4 ps setup, 16.7 ps hold; 0 negative differences taken as 0
    view_ocv: 168 constrained inputs, largest margin 13.4 ps setup, 13.7 ps hold; 0 negative differences taken as 0

(SS, TT and FF). The hand-off views (``scripts/handoff/views.tcl``) do the
same. A constraint that no path checks in either session keeps its written
value (the top's ``bist_start`` for hold, which the first run of ``make
views`` stopped on).

Sign-off then read ``top_close_2`` on the new partition views
(``signoff run signoff/pusch_combiner.toml -D flow_out=build/flow_ocv
--only parasitics,slack -j 6``, run ``top_close_2_ocv``, 58 min)::

    FAIL  slack        53 of 54 items passed, 3505 s
            fail setup/func/SS: -0.012602 ns (at least 0), scan_in[13] to u_lane3/scan_in[1]; 1 of 23544 endpoints miss, by 0.0126 ns in all

Hold stays at +3.7 ps at FF, and every other mode and corner passes. The
same endpoint reads -15.4 ps in the flat check, so the two now agree
within 2.8 ps. The scan input's path is long on the top's side: the
port's input buffer stands beside the partition's pin, about 165 um from
the port at the south edge, so the port's driver sees 27 fF and takes
121.9 ps. ``top_close_2`` was not repaired for it.

Exit criteria (exit_close2)
---------------------------

``make exit-criteria EXIT_OUT=build/exit_close2`` on the final netlists of
``top_close_2`` and ``lane_eco_6`` (12:13 to 14:40, beside the sign-off
run)::

    EXIT CRITERIA PASS: 6 of 6 parts

Isolation: the sequencer checked cycle by cycle in 3,226 cycles (RUN
2,944, STOP 51, TRANSIT 32, DRAIN 1, ISOLATE 2, SLEEP 160, WAKE 32,
RELEASE 4), isolation 33 cycles after the last beat, the acknowledge 89
cycles after the request. BIST: ``bist_done`` after 2,577 cycles with
``bist_fail`` 0, and a stuck bit in one word of a bank, the allocation
memory and a FIFO register file each raised ``bist_fail``. The clamps
(with their bad cases) and the scan shift through all 19 chains passed.

Hand-off views (views_close2)
-----------------------------

``make views VIEWS_TOP_RUN=build/signoff/top_signoff_10
VIEWS_OUT=build/views_close2`` on the final databases of ``top_close_2``
and ``lane_eco_6`` (the partition's run folder is ``lane_signoff_6``'s),
about 35 minutes::

    manifest: 35 files in /work/main/build/views_close2/MANIFEST

The first attempt stopped in the top's Liberty step::

    Error: views.tcl, 102 view_ocv: no hold slack for bist_start (rise): INF

``bist_start``, ``rst_core_n`` and ``rst_fe_n`` are timed by
``set_max_delay`` alone, so no path checks their hold; such a constraint
now keeps its written value, and a path checked with the derates or
without them alone still stops the step. The views' margins::

    view_ocv: 168 constrained inputs, largest margin 22.2 ps setup, 22.5 ps hold; 0 negative differences taken as 0
    view_ocv: 300 constrained inputs, largest margin 43.0 ps setup, 36.8 ps hold; 0 negative differences taken as 0
    view_ocv: 6 constraints with no checked path, left as written: bist_start hold rise, bist_start hold fall, rst_core_n hold rise, rst_core_n hold fall, rst_fe_n hold rise, rst_fe_n hold fall

(the partition and the top at SS). The IR reports mark every rail as an
estimate, since each feeds a memory or a partition: the partition 0.30%
on ``VDD`` and 0.31% on ``VSS``, the top 2.26% on ``VDD`` (open), 1.96%
on ``VSS`` and 1.28% on ``VDD_CMB``.
