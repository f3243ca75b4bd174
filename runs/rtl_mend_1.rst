RTL mends after release 1.0
===========================

Seven faults were shown against the RTL of release 1.0 by worked cases
(design review, findings D1 to D7). Each was mended in the RTL at the
cause, the specification and interface documents state the new rules, and
each case went into the testbench, where it fails on the RTL of release 1.0
and passes on the mended RTL. The RTL of every figure below is that of
commit e0333cc (unchanged since, up to the commit that carries this
record); the testbench figures are of the testbench at that commit. Both levels were laid out again from this RTL: the partition here, the
top in ``runs/top_mend_1.rst``.

Mends and the tests that show them
----------------------------------

========================  ==================================================  ==============================================
fault                     mend                                                failing on release 1.0's RTL
========================  ==================================================  ==============================================
D1 short lone resets      one flush handshake round between the FIFO sides    ``reset_core``: entry 60 runs after the reset
                          for every lone reset and BIST start                 (259 errors); ``reset_fe``: one-cycle pulses
                          (``top_reset.sv``, ``top_ingress_fifo.sv``)         stop the block (246 errors, with D2)
D2 realignment            slot start counts at each FIFO's pin, and every     ``reset_fe``, ``realign``, ``bist``: the lanes
                          lane resumes at the first slot start that no lane   resume a slot apart (240, 156 and 117
                          had taken (``top_distributor.sv``)                  mismatches)
D3 flag order             a ``CLEAR`` acts at its commit, and late events     ``errors``: 324 mismatches (errors 00 for 02,
                          that it overtook are dropped                        10 for 00)
                          (``top_config_parser.sv``, ``top_error_flags.sv``)
D4 flags of held beats    the merge stores each beat's flags as it enters     ``backpressure``: 2 beats of entry 40 with
                          the buffer (``top_merge.sv``)                       errors 01 for 02
D5 sleep drop             entering ``SLEEP`` invalidates every bundle in      ``sleep``: no ``bundle_lost`` after the wake,
                          progress and sets ``bundle_lost``                   and entry 11 runs again (162 mismatches)
                          (``top_scheduler.sv``), which a ``CLEAR`` of the
                          stopped slot keeps (``top_error_flags.sv``)
D6 ``ALLOCS`` above 8     both levels read ``ALLOCS`` from the package        ``make bench-allocs``: 312 mismatches,
                          ``cmb_sizes``                                       contexts 8 and 9 give nothing
D7 short symbols          four-slot write-back queue whose slot 0 is the add  ``short_symbols``: ``write_in_queue`` fails in
                          stage's sum (``lane_accumulator.sv``,               lane 1 at 592 ns
                          ``lane_bank_port.sv``)
========================  ==================================================  ==============================================

The bank schedule check (``python3 -m model.bank_schedule``) now replays the
partition's schedule beat by beat over 544,957 cases, among them contexts
cut by lower contexts and symbols that end inside an allocation. With the
write-back first ready three cycles after its read, as in release 1.0
(``--ready 3``), it fails 869 of them, the case of finding D7 among them
(``entries 10 to 13: write-back of word 271 read at cycle 2 lost``); with the
mend it passes, with at most five cycles from a read to its write-back and
at most two write-backs waiting on one bank.

Three further scenarios guard mechanisms that the seven cases do not reach
(run ``errors``: configuration beats of lanes 1 to 3 on both sides of a
``CLEAR``, and pass events on both sides of their slot start; run
``sleep``: a ``CLEAR`` in the stopped slot keeps the sleep drop's
``bundle_lost``, and one parsed during the sleep clears it). Each fails on a
copy of the RTL with its mechanism removed (120, 78 and 42 mismatches) and
passes on the RTL.

The ready bound after a lone ``rst_fe_n`` was measured on the RTL over 2,280
timed pulses of 1 to 40 ``clk_fe`` cycles at 19 phases of ``clk_core``, with
the sources offering beats throughout: the first beat is taken 9 to 10
edges after the pin fell for pulses of up to 5 cycles, and 4 edges after
the release for longer ones. The documents' first estimate (about 8
cycles) was replaced by that figure, and the testbench's check follows it;
the check fails on a copy of the RTL that holds the write side stopped two
cycles longer (14 errors) and passes on the RTL.

The first mutant check on the mended RTL left two mutants of the flush
handshake besides the three known survivors: the core reset term of
``read_stop`` stuck at 0, and ``clear_edge`` held for the whole request.
Neither is equivalent. A one-edge ``rst_core_n`` behind a train of 16
``ALLOC`` packets on lane 0 (run ``reset_core``) catches the first (117
mismatches with it applied), and a check that ``s_axis_*_tready`` returns
within 4 ``clk_fe`` cycles of a core reset held 8 cycles or more catches the
second; the mutant check then leaves only the three known survivors.

Checks run on the mended RTL
----------------------------

=======================================  =========================================================
check                                    result
=======================================  =========================================================
``make bench``, top                      lock, design, bench (12 runs, 16 of 16 items), coverage
                                         and mutants pass
``make bench``, partition                lock, design, bench and coverage pass
``make bench-allocs``                    pass (``ALLOCS = 10``)
``make model-check``                     model self-test and bank schedule check pass
gate-level cases on the RTL              ``short_reset``, ``short_sleep``, ``reset``, ``sleep``,
                                         ``bist`` and ``bist_alone`` pass; ``make
                                         gatesim-bist-rtl`` passes (``bist_fail`` 1 with the
                                         planted fault)
``fifo_reset_overlap`` proof             proved (abc pdr); its self-test fails as it must
``fifo_write_clock`` proof               cover reached, self-test fails as it must, the proof
                                         undecided at its limit, as before
=======================================  =========================================================

The flush round stops the core a few beats later than the old reset
synchronizers did, so the gate-level reset cases, whose events enter the
model at the beats the distributor had taken, moved: the front-end reset
enters at beat 99 of the short case and 199 of the long one (fired at 99
and 198). Each is the only figure of those tried (95 to 101, and 196 to
202) for which the RTL's output matched the model's.

Not run on this RTL: the gate-level runs on netlists, the scan shift, the
exit criteria, and every check that reads a layout (among them
``crossings``, whose new entries for the flush handshake and the slot start
counts name registers that the synthesized top holds, but are not yet
judged). The new write-back path of finding D7 was timed only on the
partition's synthesized netlist at the slow corner, with ideal clocks and
no wires: from the add stage's select register through the forwarding
select, the 16-bit saturating add, the saturation and the write-data
select to the macro's data pin, it arrives at 696 ps, 166.9 ps inside the
setup time.

Layout
------

``lane_mend_1``: the partition laid out again from the mended RTL (its
RTL is the same from commit 0b3150a on) with ``make lane-final``, its
sign-off extraction and ``make lane-eco``, as ``make signoff`` runs them,
at four threads. The stages took 4 min (synthesis), 2.5 (floorplan to
scan), 20 (global placement), 5 (clock tree), 57 (detailed route, 0 DRC
violations), 6 (finishing), 6 (extraction) and 45 (ECO round, with one
DRT-1231 retry, and its finishing stage and views).

==============================  ================  ================
figure                          ``lane_mend_1``   release 1.0
==============================  ================  ================
slow setup, finishing stage     -52.4 ps          -34.2 ps
after the ECO round (flow)      +9.6 ps           +10.7 ps
fast hold after the round       +7.8 ps           +8.1 ps
clock insertion (SS, flow)      257.2 ps mean     261.4 ps mean
sign-off setup, hold            +9.6, +7.8 ps     +10.7, +8.1 ps
synthesized cells               83,109            82,907
wire length                     618,034 um        589,870 um
==============================  ================  ================

The partition's whole sign-off of this layout (six jobs, 25 minutes) gave
SIGNOFF FAIL with 27 checks passing, among them slack, DRC, LVS, the grid
and ``ir`` (0.30%), gate-level runs (24 items) and mutants. Two failed:

- ``clocks``: 15 of 10,428 register clock pins over the 60 ps slew limit
  at TT, up to 70.5 ps (``u_correlator/middle_q[743]``), on two leaf nets
  of the pipeline clock whose registers are spread out.
- ``record``: the wire length lies 4.8% above the recorded 589,870 um,
  outside the 2% band, since the layout is a new one.

The ECO rounds of both levels now split clock leaf nets whose register
pins exceed 60 ps at SS (``flow/scripts/leaf_split.tcl``, the closing
round's rule, moved there). On this layout the rule finds 25 pins on three
nets and puts 15 leaf buffers on them.

``lane_mend_2``: the partition's finishing stage, sign-off extraction and
ECO round run again from ``lane_mend_1``'s routed layout with the split
(commit 267a447). The round split the same three nets into 15 groups,
rerouted 326 nets (one DRT-1231 retry), and its finishing stage reads slow
setup +3.3 ps and fast hold +4.3 ps. The partition's whole sign-off with
``--record`` (six jobs, 26 minutes) gives SIGNOFF PASS, 28 checks,
``clocks`` among them (static drop 0.30%); ``record`` wrote the new figures to
``runs/signoff.csv`` in place of those of ``lane_signoff_6``:

======================  =================  ==================
figure                  ``lane_mend_2``    ``lane_signoff_6``
======================  =================  ==================
setup slack (SS)        +3.3 ps            +13.3 ps
hold slack (FF)         +4.3 ps            +7.9 ps
power                   50.37 mW           49.73 mW
synthesized cells       83,109             82,907
wire length             618,168 um         589,869 um
======================  =================  ==================

The top's layout from this RTL (``top_mend_1``), built by ``make signoff``
on ``lane_mend_2`` with the partition's whole sign-off run again beside it
(SIGNOFF PASS, 29 checks), is recorded in ``runs/top_mend_1.rst``.
