RTL mends after the first layout of the mended RTL
===================================================

Four more faults were shown against the mended RTL of ``runs/rtl_mend_1.rst``
by worked cases (design review, findings D8 to D11). Each was mended in the
RTL at its cause, the specification and the integration notes state the new
rules, and each case went into the testbench, where it fails on the RTL of
commit e0333cc and passes on the RTL of commit d890cb4. The figures below are
of that RTL and of the testbench at commit 3e59aab, which is the one merged
there. Both levels are being laid out again from this RTL (``lane_mend_3``
and ``top_mend_2``).

Mends and the tests that show them
----------------------------------

========================  ==================================================  ==============================================
fault                     mend                                                failing on the RTL of commit e0333cc
========================  ==================================================  ==============================================
D8 fresh stream after a   each lane's first data beat after a flush shows     ``realign`` (``rst_fe_n``, ``rst_core_n``) and
flush                     whether the source went on or started afresh        ``bist``: lane 3 resumes at slot 41, 117
                          (``top_distributor.sv``)                            mismatches each; two random skews with source
                                                                              gaps, 42 each
D9 first touch in a       a touch mark for each bank word, cleared over the   ``short_symbols``: case (a) 2 mismatches (entry
later pass                regions of the contexts on their first pass at      6, symbol 5, subcarriers 4 and 5), cases (b)
                          each slot start (``lane_touch.sv``,                 and (c) 84 each, four random layouts 11, 158,
                          ``lane_context.sv``)                                6 and 110
D10 stale BIST handshake  four-phase request and acknowledge, with the front  ``bist``: ``bist_fail`` rises in the BIST after
                          end's copy of the request returned                  a 940 ps ``rst_core_n``
                          (``top_bist.sv``)
D11 ``rst_core_n`` seen   the front end asks for a flush round on either pin  ``reset_core``: 159 mismatches in each of two
by ``clk_fe`` alone       and keeps ``s_axis_*_tready`` low until its clear   segments of five pulses, all with
                          (``top_reset.sv``)                                  ``lane_misalign``
========================  ==================================================  ==============================================

The testbench holds 12 runs, the most that sign-off takes, so the cases went
into existing runs: ``realign``, ``bist``, ``reset_core`` and
``short_symbols``. The testbench gained source gaps, a BIST start that does
not wait, a wait for a voided BIST and a phase window for timed pulses; its
ready check also covers a ``rst_core_n`` that only ``clk_fe`` samples. Two
existing runs change their expected output under the new first-touch rule:
``errors`` (72 beats, entry 7 after the misaligned slot of its first pass and
entry 63, whose region the first passes of entries 70 and 71 overlap) and
``loop`` (117 beats, entries 40 and 41, whose first passes share a slot and
overlapping regions). Entry 63 is the case of the overlap rule in the
specification's Accumulation section: the first pass of a later bundle
clears the marks of an earlier bundle's words in the overlap, whether or not
it takes beats there.

Results
-------

========================================  ==============================================
check                                     result on the RTL of commit d890cb4
========================================  ==============================================
top bench (sign-off ``bench``)            16 of 16 items
top coverage                              3 of 3 items
top mutants                               2 of 2 items; survivors: ``wclk`` inverted at
                                          one FIFO macro, ``fifo_check`` stuck at 0, a
                                          scheduler select of loop-state bits 127:96, as
                                          before
partition bench, coverage                 15 of 15 items, 3 of 3 items
partition mutants                         27 of 30, 19 of 20 in control logic (see
                                          below)
``make bench-allocs`` (``ALLOCS`` = 10)   pass (in CI on commit 4486bf1)
``make model-check``                      pass, 677,141 schedule cases, at most 5 cycles
                                          from a read to its write-back
proof ``fifo_reset_overlap``              proved in 12 s, with the new claim that a
                                          dropped beat is followed by a clear before the
                                          next write; fails on the RTL of e0333cc at
                                          step 31
proof ``bist_fifo_handshake`` (new)       proved in 21 s under free lone pulses of
                                          either pin; with its lemmas removed, the claim
                                          fails on the toggle handshake at step 169
proof ``bist_read_after_write``           proved in 19 s
proof ``fifo_write_clock``                undecided at the 1,500 s limit, as before
========================================  ==============================================

The bench, coverage and mutants figures of the top come from ``make bench``
in a worktree of its own, the partition's mutants from ``signoff run
signoff/combiner_lane.toml --only mutants`` at commit d524a21; the proofs
were run from ``tests/proofs`` by hand.

The partition's mutation check first caught 25 of 30, under the bar of 85%.
Two of its survivors were in the touch marks (the chunk-5 term of an even
context's region, and context 6's first-pass flag in the walk) and one was
bit 8 of a context's phase in word 0. ``short_symbols`` gained a section in
which eight bundles on context indices 0 to 7 run over the regions of eight
earlier ones, with first touches in their second slot over the stale
marks, regions across whole chunks and one that ends at word 1024. The
generator checks that each context's clear and each whole chunk's clear
shows in the model's outputs. With each of the three mutants planted by
hand the run fails (67, 351 and 7 mismatches), and the draw now catches 27
of 30. Its survivors are the clear of ``add_written``, the reset of
``load_valid``, ``last_address`` of the partition's BIST (all three
survivors of the previous RTL too) and the walk's whole-bank flag, which an
accepted ``ALLOC`` never sets: ``(15 - D) * W`` would have to be exactly
1024, and 12, 13 and 14 do not divide it.

The lanes' common slot start
----------------------------

The distributor counts each lane's slot starts from the last slot start
that the four lanes took or dropped together (``common_start`` in
``top_distributor.sv``), as the specification's section "Slots, symbols and
bundles" states. The count differs from one kept since the last reset of
both pins only after a fresh stream has resumed lanes whose counts were
apart. With the line that forms ``common_start`` removed, every run of the
bench still passed, since no run flushed the lanes while the source went on
after such a stream.

The ``realign`` run now ends with that sequence. Lanes 0 to 2 stop 2 to 7
beats past a slot start that lane 3 has not reached, and a lone ``rst_fe_n``
and a fresh stream follow, so the lanes resume with counts one apart. After
nine slots in step, a lone ``rst_fe_n`` comes with lane 3 short of a slot
start and lanes 0 to 2 past it while the source goes on. Every lane must
resume at the next slot start, where a ``SLOTNUM`` numbers the slots of
entry 60's bundle, and the run checks that entry 60 gives its beats of every
symbol. The model counts the slot starts from the common slot start in the
same way. Regenerating every case changes only ``realign``.

===============================================  ================================================
run                                              result
===============================================  ================================================
``realign`` on the RTL                           pass, 1,737 of 1,737 egress beats, 0 mismatches
``realign`` with the ``common_start`` line       fail: 39 mismatches, as many as entry 60's
removed                                          beats (the ten shown are all of entry 60), then
                                                 the watchdog, lanes 0 to 2 each 101 beats short
                                                 of the end, since lane 3 resumed a slot late
===============================================  ================================================

Both runs used the bench's Verilator build with seed 1 at 0.941 ns, the
second with a copy of ``top_distributor.sv`` from which the line was cut.
The mutant is not in sign-off's draw, so the ``mutants`` check does not
show it.

The touch marks
---------------

One map of 1024 marks stands beside the word address at the fourth stage of
the context unit. A walk over the slot's contexts starts while the slot
start beat is one stage ahead of the lookup and clears the regions of two
first-pass contexts a cycle. A hit while regions are still being cleared is
recorded and written to the map again after the last clear, and until then
a word in a first-pass region counts as touched only when it was recorded.
The walk and the write-back take ``2 * ceil(ALLOCS / 2) + 1`` cycles from the
slot start beat (9 at 8 contexts, 11 at 10), and the assertion
``walk_before_slot_start`` fails if the next slot start comes sooner. The
closest slot starts in the twelve runs were 44 pipeline cycles apart. From
the RTL the floor is about 19 (11 cycles from the lookup to ``rpt_valid`` and
about 8 from the distributor back to the lookup), an estimate that no
simulation came near.

A first version with two maps took the partition to 84,443 logic cells,
within 1,057 of the bar. The map as built gives:

===========================  ==============  ==============
partition                    before          after
===========================  ==============  ==============
logic cells (size check)     70,981          80,960
cells after synthesis        83,109          94,570
area with the banks          16,951 um2      18,475 um2
===========================  ==============  ==============

Partition layout ``lane_mend_3``
--------------------------------

``make signoff JOBS=14`` laid the partition out from this RTL (its stages
keyed on commit 4486bf1's RTL) at four threads, beside the mutation runs
and CI, up to its sign-off extraction; its ECO round and whole sign-off
follow below.

==============================  ==================  ==================
figure                          ``lane_mend_3``     ``lane_mend_1``
==============================  ==================  ==================
cells after synthesis           94,570              83,109
utilization after placement     62%                 56%
setup at placement (ideal)      -47.1 ps            -57.8 ps
slow setup after the tree       -0.7 ps             not recorded
global route                    no overflow         no overflow
slow setup at global route      -8.3 ps (repaired)  not recorded
detailed route                  111 min, 0 DRC      57 min, 0 DRC
wire length (detailed route)    816,416 um          618,034 um
clock insertion (SS, flow)      298.2 ps mean       257.2 ps mean
slow setup, finishing stage     -49.7 ps            -52.4 ps
fast hold, finishing stage      -3.2 ps             not recorded
==============================  ==================  ==================

The worst path at placement runs from ``u_accumulator/add_odd_select[4]``
through the odd half's saturating add to bank 3's write data
(``wd_in[126]``); ten bank write-data pins and two report bits miss, and the
specification's bound of -47 ps is missed by 0.1 ps (pending row
``placement_setup``). The detailed router needed seven iterations (42,685
violations after the first pass, 9,792 after the third, 0 after the
seventh), twice the time of ``lane_mend_1``, with a third more wire. The
partition's clock tree reaches its registers about 41 ps later than
before (248.3 to 377.6 ps at SS over 11,741 registers), which the top's
clock targets, already missed, will feel.

The partition's ECO round
-------------------------

The first ECO round (``make signoff JOBS=14 LANE_SIGNOFF_ARGS=--record`` at
commit e9e065d) repaired on sign-off's extraction of the routed partition,
which read -49.7 ps of setup at SS and -3.2 ps of hold at FF: 14 leaf
buffers on 4 clock nets (50 register clock pins over 60 ps at SS before
them), 20 buffers for slew and capacitance, 287 cells resized (280 of them
by threshold voltage), 1 clone and 74 hold buffers; 245 nets were
rerouted. Detailed routing stopped on a pin without an access point
(DRT-1231) at 70% of its first iteration, when it had counted 2,693
markers. The round then dropped the wires of that cell's nets and routed
again in the same openroad session, as it did before, and that route ended
after 64 iterations with the same 2,693 markers, unchanged from the fifth
iteration on: 1,238 shorts, 961 end-of-line keep-outs and 239 spacing
markers, on M2 to M4 mostly, in clusters around x 60 to 120 um, y 120 to
160 um and x 60 to 180 um, y 0 to 40 um. The round did not count them, so
make went on to the finishing stage (setup -29.9 ps at SS and hold +0.2 ps
at FF on the flow's own extraction), the views and the top's floorplan,
and was stopped there.

The same layout, read in a new openroad session with the wires of 1,063 of
the marked nets dropped (the names with brackets were missed), came down
from 12,559 markers to 10 in five iterations and to 0 in 25 min, in a trial
outside the flow. The ECO and closing rounds now route once in their own
session and hand a router stop or any marker left to routing passes, each
in a new session (``flow/scripts/route_pass.tcl``): a pass drops the wires
of the nets that the stop named and of every net under a marker, routes
them, and asks for another pass while markers are left; three passes with
markers left stop make. The loop's stop after three such passes was exercised only
with a stand-in for openroad that always asked for another pass.

``make signoff JOBS=14 LANE_SIGNOFF_ARGS=--record`` at commit 4fbebea then
made the finishing stage again from the routed layout (the same figures as
before), extracted it and ran the round again. The round's own route
stopped on DRT-1231 at the same pin, and its first routing pass, in a new
session, routed the 894 nets left without wires and the 4 nets of that
cell: 4,578 markers after the first iteration, 354, 209, 7, and 0 after
33 min. The finishing stage read -29.9 ps of setup at SS and +0.2 ps of hold
at FF, as the first round had.

The partition's whole sign-off of this layout (``signoff run
signoff/combiner_lane.toml -j 6 --record``, beside the top's build) gives
SIGNOFF FAIL, with 25 checks passed (drc, lvs, routing, ir, grid, bench,
coverage, mutants and gatesim among them) and three failed:

==============  ================================================================
check           result
==============  ================================================================
slack           setup -29.9 ps at SS, on ``u_bist/expected`` to
                ``u_bist/bist_fail`` (2 of 23,904 endpoints, 46.7 ps in all);
                hold -1.7 ps at FF from the port ``ctx_data[44]`` to
                ``load_data[44]``
clocks          port register spread of ``clk_core`` 95.1 ps at SS, 82.3 ps at
                TT and 76.8 ps at FF against 47.05 ps (254 of 347 port
                registers over at SS); ``lane[0]`` is the latest, at 393.2 ps
                against the mean of 298.2 ps
electrical      slew of 337.6 ps at SS on 3 pins (``u_derotator/middle_q[123]``
                scan input) and up to 322.5 ps at FF on 6 pins in
                ``u_context/u_touch``, against 320 ps
==============  ================================================================

Its record check wrote this layout's figures to ``runs/signoff.csv``; they
were not kept, since the layout is not signed off, and the file still holds
``lane_mend_2``'s figures.

Where the port registers' clock stands (a study outside the flow on this
layout's final database with sign-off's SS and FF extraction; the port
registers taken as those with a data input reached from a data input port,
or whose output reaches an output port, 339 of them against sign-off's
347). They lie on two trees: 81 input registers behind the pipeline clock
gate at 267.5 to 290.8 ps, and 258 on the ungated register tree at 328.9 to
393.2 ps, 55 of those behind the ECO round's leaf buffers (354.6 to
393.2 ps). The ungated tree starts with a chain of five delay buffers
(about 110 ps at SS) that the tree builder put there to meet the gated
trees. Taking the last two or three of them out brings every port register
within 47 ps of the mean at FF and all but 5 (two out) or all (three out)
at SS, but costs setup (-37.4 and -58.0 ps at SS) and hold (-25.4 and
-46.0 ps at SS, -15.8 and -30.1 ps at FF), since the register tree and the
gated trees trade data on many paths. The mend that the study points to
is local. A second study moved the 258 port registers of the ungated tree
onto 14 new leaf buffers (one for each 30 um square, at the centre of its
registers), fed from the net below that tree's first buffer
(``clknet_0_clk_core_regs``), with placement estimates for the new nets:
every port register then lies within -29.2 to -5.8 ps of the mean at SS and
-20.0 to +12.6 ps at FF, inside the specification's 30 ps as well, but
setup falls to -94.1 ps at SS (1.5 ns in all) and hold to -60.6 ps at SS
and -66.4 ps at FF on the paths between those registers and the rest of
the tree, which a repair would have to take back. Fed from the tree's
root net below the delay chain, 16 registers fall more than 47 ps early.
Fed instead from the nearer of the tree's two second-level buffers, the
port registers lie within -29.7 to +18.4 ps of the mean at SS and -13.0 to
+12.3 ps at FF, and the cost falls to -67.2 ps of setup at SS (0.38 ns in
all) and -28.9 ps (SS) and -49.5 ps (FF) of hold.
These studies timed the new loads on the tree's existing second-level
nets with those nets' old extraction, so they left out the wire that the
loads add; the first try below shows what that hid. None of them was built
into the flow as studied.

The partition's port clock round
--------------------------------

The port registers' mend became a round of its own
(``flow/combiner_lane/port_clock.tcl``, ``make lane-port``), on sign-off's
extraction of the ECO round's layout (``build/signoff/combiner_lane_eco``,
the same layout that the whole sign-off above read). It moves the port
registers more than 35 ps after the mean at SS onto a clock branch of their
own and only places and routes that branch; a closing round on sign-off's
extraction of its layout then repairs. Six tries, each from the ECO
round's layout (the first four from versions of the round's script that
this commit replaces, kept here in words only), each routed to 0 markers
in about 15 min (the figures
after routing are the finishing stage's, on the flow's extraction, which
for the fourth try gave the same port register figures as sign-off's
extraction to 0.1 ps):

=====================================  ==========================  ==========================
branch                                 expected (SS)               routed, flow's extraction
=====================================  ==========================  ==========================
1. 14 leaf buffers on the tree's two   -29.7 to +18.8 ps           clock pins up to 430.1 ps,
second-level nets (the study above),                               the added loads slowed the
repaired in the same round                                         nets' old leaves too; setup
                                                                   -61.4 ps, hold -60.3 ps FF
2. one new buffer at the tree's root   +3.3 ps mean (new nets      its 20 leaves 60 to 140 ps
driving 19 new leaves                  estimated by placement)     down its net: 346 to 490 ps
3. twins of the second-level buffers   -2.7 ps mean, within 22.5   twin leaves 10 to 20 ps late,
and of each leaf, from the delay       ps (from the tree's own     two wide leaves at 96 and
chain's last buffer                    extracted delays)           117 ps of slew: up to +85 ps
4. as 3, leaves per 20 um square,      -25.7 ps, +15 ps for the    -62.5 to +45.1 ps at SS,
tap chosen 15 ps early                 routes                      -43.6 to +56.0 ps at FF
                                                                   (103 over)
5. the tree builder's own tree for     +7.4 ps mean, every port    +63 ps mean at SS (+56 to
the moved registers, from              register within 35.5 ps     +82 ps on its leaves), +52
``clkbuf_regs_0_clk_core``                                         ps at FF (252 and 239 over)
6. as 5, the tap chosen for the        -2.6 ps mean once routed,   -41.5 to +34.0 ps at SS,
routes' delay seen in 5                every port register within  -26.4 to +27.7 ps at FF,
                                       35.5 ps                     none over
=====================================  ==========================  ==========================

The first try built the study's mend into the round with the repair that
follows it: the round read the port registers at -29.7 to +18.8 ps of the
mean and repaired setup to +10.2 ps and hold to +8.1 ps (129 hold
buffers), but the routed layout put its clock pins up to 430.1 ps
(setup -61.4 ps at SS, hold -60.3 ps at FF in the finishing stage). The
14 new leaf buffers had raised the second-level net below
``clkbuf_1_0_0_clk_core_regs`` from 11 loads to 23, and its old leaves'
inputs came 40 ps later than before. The round had timed those nets on
their old extraction, and repair on mixed extraction and estimates stops
(EST-0104), so a round that moves clock pins cannot time what it built.
The round therefore builds the branch alone, and the closing round
repairs on sign-off's extraction of it.

The second try fed 19 new leaves from one new buffer at the register
tree's root (``clkbuf_0_clk_core_regs``), with the new nets estimated from
their placement for the choice of tap: +3.3 ps from the mean expected, but
the routed net of that buffer, with 20 loads along the south edge, took 60
to 140 ps to reach them. The placement estimate of a clock net uses M5's
resistance (19 ohm/um) and shows none of that.

The third and fourth tries copy the tree's own lower levels instead,
whose routed delay sign-off's extraction gives: a twin beside each
second-level buffer that feeds a moved register, and twin leaves on that
twin's net, where the tree's old leaves were. Each moved register is
expected at its old leaf's arrival less the tap's advance on the trunk
(4.1 ps for the root, 30.0 for ``clkbuf_regs_0_clk_core``, 53.6, 76.6 and
99.5 ps for the last three buffers of the delay chain), plus its own wire.
From the chain's last buffer the third try expected -2.7 ps on average and
every moved register within 22.5 ps; routed, the twin leaves came 10 to
20 ps later than that, and two leaves whose registers were spread over the
whole group of an old leaf (26 and 29 registers) reached 116.6 and
96.5 ps of slew and +85 ps. The fourth try gives each twin leaf one 20 um
square of registers and chooses the tap that puts the expected mean
15 ps before the mean (``delaybuf_24_clk_core``, -25.7 ps expected): 255
registers on 28 twin leaves below 2 twins. Routed, the twin of
``clkbuf_1_0_0_clk_core_regs`` drove 26 leaves along the whole south edge:
those at its far east end (x 115 to 182 um, about 150 registers) came at
+24 to +45 ps at SS and +35 to +56 ps at FF, those near it at -28 to
-3 ps, and two single registers, ``lane[0]`` beside the twin and
``bist_done`` alone on the other twin, at -50 and -62 ps. The branch
itself spread over 107 ps, more than the window of 94 ps, and its
registers read about 11 ps later against the mean at FF than at SS.

The fifth try lets the tree builder build the branch: the moved
registers go onto one new net, driven by a buffer beside a tap on the
trunk, and ``clock_tree_synthesis -clk_nets`` builds that net's tree alone
with the options of the partition's own tree (without dummy loads, whose
placement crashed the tree builder on the routed layout). On the tree's
own branches to the same registers the placement's estimate was 0.5 ps
short of sign-off's extraction (117.4 against 117.9 ps below
``clkbuf_0_clk_core_regs``), so the round reads the estimate of the new
tree as it stands, and takes the tap that puts the moved registers'
expected mean 10 ps before the mean at SS. Two runs of it were stopped
before routing to change that rule: by the mean alone it took
``delaybuf_24_clk_core``, which the estimate put one register 57 ps early;
it now takes the tap that keeps every port register, moved or not, nearest
the mean at both corners, and of taps within 1 ps of that, the one with
the moved registers' mean nearest the mean. The tree builder made 13
buffers (two levels, 11 leaves of up to 30 registers) and took
``clkbuf_regs_0_clk_core``, with every port register expected within
35.5 ps of the mean at SS and FF and the moved ones +7.4 ps on average.
Routed, the moved registers came at +63 ps on average at SS (+56 to +82 ps
on the leaves, one register hung from the second level at +18 ps) and
+52 ps at FF: the new tree, routed through the finished layout, is 56 ps
slower than its estimate, where the tree's own branches, routed first,
matched theirs. The branch's own spread, 26 ps at SS on its leaves, is
what the window needs; its delay is not. Why the routed tree is that much
slower (longer routes or lower layers than the estimate's M5) was not
traced.

The sixth try keeps the fifth's tree and expects the moved registers 55.6 ps
later than their estimate at SS, and 44.6 ps at FF (the 11 ps by which
they read earlier against the mean at FF than at SS in the fifth), before
choosing the tap. It took ``delaybuf_23_clk_core``, the chain's third
buffer (69.5 ps before ``clkbuf_regs_0_clk_core`` at SS), with the moved
registers expected -2.6 ps from the mean on average and every port
register within 35.5 ps. Routed (``lane_mend_3 port 6``), every port
register lies within -41.5 to +34.0 ps of the mean at SS (mean
297.1 ps) and -26.4 to +27.7 ps at FF (mean 186.2 ps), none over 47.05 ps,
on the flow's extraction. The tree's leaves came at -3.1 to +22.5 ps at SS;
the earliest register is ``u_bist/bist_done``, which the tree builder hung
alone from the branch's second level (-41.5 ps, 5.5 ps inside the
window), and the latest are ``bist_fail`` and two others that stay on the
old tree between 30 and 35 ps late (+34.0 ps). Setup reads -29.9 ps at SS
(80.3 ps in all, the BIST path as before) and hold -62.3 ps at SS and
-76.6 ps at FF, for the closing round. Sign-off has not read this layout
beyond its extraction (``build/signoff/combiner_lane_port``, for the
closing round).

The partition's closing round
-----------------------------

The closing round (``flow/combiner_lane/close.tcl``, ``make lane-close``)
reads sign-off's extraction of the port clock round's layout
(``build/signoff/combiner_lane_port``), removes every hold buffer between a
data input port and its first register (up to ten a path, which the late
port registers had needed, and which cost the input paths their setup at
SS once the registers arrive at the mean: ``lane[0]`` and ``load_valid``
read -91 ps with them in a study), then repairs slew, setup to 10 ps and
hold with 8 ps of margin, reroutes and writes the views. ``make signoff``
runs the partition's rounds in that order, with sign-off's extraction
between them, and then its whole sign-off. Its first run (``make lane-close`` at
commit a1c2205, on sign-off's extraction of the sixth try's layout, which
read the same port register figures as the flow's) found 941 hold buffers
on the input ports' paths and stopped in ``remove_buffers`` with GRT-0703
(no routing segment reaches a pin position): the incremental global
router, opened before the removal, still held the removed buffers' routes.
The round wrote nothing, so the sixth try's layout stands. Removing the
buffers before the incremental route opens, or dropping those nets' wires
first, is the next thing to try; neither has run.

The top on this partition
-------------------------

Beside the partition's sign-off, ``make signoff`` went on with the top
(``top_mend_2``) on the partition's views of that round: -18.2 ps of setup
after placement (the specification's bound is -47 ps; ``top_mend_1`` read
-35.7 ps), and after the clock tree ``clk_core`` at 600.3 ps mean at SS
(569.4 to 672.4 ps over 9,637 registers) against the budget of 595 ps, with
-59.7 ps of setup at SS (-9.9 ns in all) and +11.7 ps of hold at FF after
repair. The partition's registers sat at 604.6 ps. Global routing had no
overflow (-93.7 ps of setup at SS before repair, -26.2 ps after it), and
detailed routing took 33 min to 0 markers (730,626 um of wire). The
finishing stage read +3.1 ps of setup at SS and -27.2 ps of hold at FF on
the flow's own extraction, with ``clk_core`` at 617.7 ps mean at SS
(571.6 to 685.7 ps). make stopped there, since the partition's sign-off
beside it had failed, so the top was not extracted by sign-off and has had
no ECO or closing round. These figures will change with the partition's
next round.

Noticed and left alone
----------------------

- The top holds ``in_slot_start`` high while ``in_valid`` is low, and the
  partition's correlator reads it without ``in_valid``. The marks read it
  with ``in_valid``.
- A ``rst_core_n`` pulse that only ``clk_core`` samples still flushes beats
  that were taken while ``s_axis_*_tready`` stayed high; the front end cannot
  see such a pulse, and those beats count as flushed.
- A joint reset released one pin at a time now runs one flush round, where
  it ran two.
- Clock nets added to the routed partition came 40 to 140 ps slower once
  routed than the placement's estimate of them, in every form tried,
  while the estimate of the tree's own nets held to 0.5 ps. Whether the
  router took them on lower layers or on detours was not read.
- ``flow/scripts/route_pass.tcl`` names the ECO and closing rounds as its
  users; the port clock round uses it as well. The comment was left, since
  editing the script would key every finished layout again.
