Integration
===========

``pusch_combiner`` is a hard macro of 840 x 280 um in ASAP7, clocked at
1.0625 GHz on ``clk_core`` and 983.04 MHz on ``clk_fe``. It holds four
copies of the partition ``combiner_lane`` (190 x 170 um each) on the
switched rail ``VDD_CMB``, and its own logic, FIFOs and memories on the
always-on rail ``VDD``. Both rails are 0.7 V and share ``VSS``. You place it
as one block, feed it from the bump grid over it, and own the power switch
of ``VDD_CMB`` and the supply network outside it.

The ports and packets are given in the interface description, and the
behaviour behind them in the specification. This guide gives what you need
to place, power, clock, reset and test the block. Figures name the run that
made them, and the runs are listed in the run table of the repository's
records. Figures of the clock tree and the IR drop come from the layouts of
release 1.0 (run ``release_1_0``) unless a figure names another run; the
items still open are listed under Open items.

Outline and pins
----------------

The four partitions stand in a row along the north
edge, with their south-west corners at x = 25, 225, 425 and 625 um (on the
0.432 um placement grid) and about 108.8 um up, 10 um apart. The south strip
of 110 um holds the top's logic. Signal pins are placed by the flow's pin
stage of each level.

=========  ======  =============================================================
edge       layers  pins, from south to north or west to east
=========  ======  =============================================================
west       M4, M6  each ingress lane (``s_axis_lN_*``, 70 pins) beside its FIFO,
                   from 1 um above the FIFO's south edge at a 0.432 um pitch,
                   alternating M4 and M6; ``clk_fe`` on M4 after lane 1
east       M4, M6  the egress stream (``m_axis_*``, 320 pins) centred on the
                   edge at a 0.576 um pitch, from about y = 48.1 to 231.9 um
south      M5      ``clk_core`` at x = 30 um
south      M5      ``rst_core_n``, ``rst_fe_n``, ``pwr_sleep_req``,
                   ``pwr_sleep_ack``, ``bist_start``, ``bist_done``,
                   ``bist_fail``, ``test_mode`` and ``scan_en``, centred on
                   x = 420 um at a 0.96 um pitch
south      M5      ``scan_in`` and ``scan_out`` of chains 0 to 15 under their
                   partitions, chain 16 at x = 210 um, chain 17 at x = 630 um and
                   chain 18 at x = 60 um, at a 0.96 um pitch
=========  ======  =============================================================

The block routes signals on M1 to M7 and its grid on M8 and M9, so it takes
every metal layer of the kit and you cannot route over it. A partition
routes on M1 to M6 and has its 351 signal pins on M5 along its own south
edge, from x = 36.2 to 153.8 um. They are internal to the block and need
nothing from you.

Bumps and supplies
------------------

The block's supply pins are its M9 straps. Bumps sit on a 50 um grid
(x = 20 + 50n, y = 10 + 50n), 17 columns by 6 rows, with a 16 um pad over
each. Power and ground alternate as on a checkerboard, and the power bumps
over a partition carry ``VDD_CMB``.

===========  =====  ====================================================
rail         bumps  use
===========  =====  ====================================================
``VDD``      27     always-on logic, FIFOs, loop state and allocation
                    memories, clamps and the partitions' clock gates
``VDD_CMB``  24     the four partitions, switched
``VSS``      51     shared ground
===========  =====  ====================================================

M8 and M9 carry all three nets in groups of three 2 um straps, 1 um apart,
one group every 10 um, centred on the bump rows (M8) and columns (M9), so
every pad covers a strap of its own net. The drop analysis feeds each bump
at points 2 um apart along every overlap of its pad with a strap of its net
(216 points on ``VDD``, 384 on ``VDD_CMB`` and 816 on ``VSS`` in run
``top_grid_1``). They are written by ``flow/scripts/bumps.tcl`` from the
grid into the top's sign-off configuration, so give your bumps at least
that contact. The grid is derived in the specification's Power grid
section.

Clocks
------

The two clocks are asynchronous to each other. Every crossing is
synchronized inside the block, so you need no relation between them.

==============  =======  ==================  =========================  =========================
clock           period   uncertainty         pin                        budget of insertion delay
==============  =======  ==================  =========================  =========================
``clk_core``    941 ps   28 ps setup, 8 ps   south edge, x = 30 um      595 ps, skew 100 ps
                         hold
``clk_fe``      1017 ps  30 ps setup, 8 ps   west edge, after lane 1
                         hold
scan shift      10 ns    as above            both pins
==============  =======  ==================  =========================  =========================

The insertion delay of ``clk_core`` is not within its budget. In release
1.0 (the build of commit 7fdd825, run ``release_1_0``), the project's flat
clock check gives arrivals of 557.9 to 662.6 ps at the slow corner, mean
590.9 ps (357.2 to 485.6 ps at the fast one), a skew of 104.7 ps (128.4 ps
at the fast corner), and port registers within 29.7 ps of their mean
(21.1 ps at the fast corner). ``clk_fe`` reaches its registers at 150.6 to
221.2 ps at the slow corner, with its port registers within 5.7 ps of
their mean. The latest sinks are a register of link 0's first stage at the
slow corner and a partition's bank at the fast one; on ``top_close_2`` the
clock reached a partition's first tree buffer at about 392 ps and took up
to 256 ps more inside it. Take the insertion delay for your clock
balancing from the Liberty views of the final layout, not from these
figures.

The port budgets below are set against the mean clock arrival at the
block's port registers, not against the clock pin. Balance the registers
that talk to the block to that arrival, which the timing views carry in
their arcs.

Port budgets
------------

Every input is driven by a ``BUFx2`` and every output loaded with 10 fF in
the block's constraints. The external delays are in ps, against the mean
arrival of the named clock.

====================================  ============  ===========  ============  ============
ports                                 clock         input delay  output delay  left inside
                                                    (max, min)   (max, min)    at SS
====================================  ============  ===========  ============  ============
``s_axis_lN_tdata``, ``tvalid``,      ``clk_fe``    460, 0                     527
``tlast``, ``tuser``
``s_axis_lN_tready``                  ``clk_fe``                 375, 0
``m_axis_tdata``, ``tkeep``,          ``clk_core``               375, 0        538
``tvalid``, ``tlast``, ``tuser``
``m_axis_tready``                     ``clk_core``  460, 0                     453
``pwr_sleep_req``                     ``clk_core``  470, 0                     443
``pwr_sleep_ack``, ``bist_done``,     ``clk_core``               470, 0        443
``bist_fail``
``test_mode``, ``scan_en``, chains    ``clk_core``  470, 0       470, 0
0 to 17
chain 18                              ``clk_fe``    470, 0       470, 0
====================================  ============  ===========  ============  ============

The asynchronous inputs ``rst_core_n``, ``rst_fe_n`` and ``bist_start`` have
no hold relation to either clock. Inside the block they are bounded to one
period of the capturing clock (941 or 1017 ps) up to their synchronizers.

The three modes share these budgets. In ``func`` both rails are on. In
``func_cmb_off`` the partitions are isolated and their clock gates closed,
as in ``SLEEP``. In ``scan_shift`` both clocks run at 10 ns with
``test_mode`` and ``scan_en`` high. Each mode's constraints are among the
views (``pusch_combiner_func.sdc``, ``pusch_combiner_func_cmb_off.sdc`` and
``pusch_combiner_scan_shift.sdc``). They source the sign-off tool's clock
arrival helper (``sdc.tcl``) for the mean arrival, so you need that file
beside them, or replace ``at_mean_arrival`` with your own reference.

Resets
------

Each reset pin is active low and asynchronous at the pin. It is
synchronized into each clock domain by two flip-flops that synchronize
assertion as well as release, so the domain's reset follows the pin two
edges of its own clock later. Every control register
has a synchronous reset, so the clock of the domain must run while you hold
its reset.

A lone reset of either pin may have any width. Once a rising edge of
``clk_fe`` has sampled ``rst_fe_n`` low, or a rising edge of either clock has
sampled ``rst_core_n`` low, the block flushes both sides of every FIFO in a
handshake between the two domains. The core is reset only when a
``clk_core`` edge samples ``rst_core_n``, so a ``rst_core_n`` pulse that only
``clk_fe`` samples acts as a lone ``rst_fe_n``. A pulse that no such edge
samples has no effect. Whenever both pins are low at the same time, hold them low together
for at least four cycles of each clock, because only such a joint reset
clears the handshake and the lanes' slot start counts. The testbench applies
lone resets from one ``clk_core`` period (941 ps) to 40 cycles, and both
resets for 16 cycles of ``clk_core`` at power-up.

=======================  ===========================================================
event                    what the ports do
=======================  ===========================================================
``rst_fe_n`` alone       ``s_axis_*_tready`` falls at a ``clk_fe`` edge and stays low
                         while the reset is held, and after a reset shorter than
                         6 ``clk_fe`` cycles until the flush has cleared the
                         front end's side of the FIFOs, one round trip between
                         the clock domains after the pin fell. It is high again
                         by the fourth ``clk_fe`` edge after the release or the
                         tenth after the pin fell, whichever is later. The core
                         keeps its tables, contexts and loop state. A packet
                         still open is dropped and sets ``cfg_malformed``.
``rst_core_n`` alone     ``m_axis_tvalid`` falls at a ``clk_core`` edge. The whole
                         core is reset and the FIFOs are flushed, the allocation
                         table is cleared, and ``s_axis_*_tready`` stays low while
                         the reset is held and until the flush has cleared the
                         front end's side. ``pwr_sleep_ack``
                         rises, because the sequencer restarts in ``SLEEP``, and
                         the partitions wake once ``pwr_sleep_req`` is seen low.
                         A pulse that no ``clk_core`` edge samples and a
                         ``clk_fe`` edge does acts as ``rst_fe_n`` alone.
=======================  ===========================================================

No port accepts a transfer while the logic behind it is in reset or being
flushed. The last transfer completes on the edge before the reset takes
effect. Beats still in the FIFOs when the flush clears them are lost, while
a beat that the core had already read is processed, and every beat taken
after ``s_axis_*_tready`` rises again is kept.

Your source may go on with its streams across a flush, or start all four
lanes afresh from one slot start. The block tells the two apart by each
lane's first data beat after the flush (configuration beats are kept and do
not count):

- If some lane's first data beat is not a slot start, your source went on.
  Every lane then resumes at the first slot start that no lane had
  delivered before the flush, and discards its data beats up to there.
- If every lane's first data beat is a slot start, your source started
  afresh, and every lane resumes at that slot start.

The same holds after BIST. If your source goes on, make sure that no lane
stops exactly at a slot start a whole slot ahead of another when a flush
comes. This is possible only with slots of at most 67 beats a lane, and the
block would then take the streams for fresh ones and resume the lanes a slot
apart.

Power handshake
---------------

You request sleep with ``pwr_sleep_req`` and may switch ``VDD_CMB`` off only
while both ``pwr_sleep_req`` and ``pwr_sleep_ack`` are high. ``VDD`` stays on
in every state. The sequencer, on ``clk_core`` and ``VDD``, runs the
sequence of the specification's Power sequence section:

1. ``pwr_sleep_req`` rises. The distributor finishes the slot in progress
   and stops before the next slot start, waits 32 cycles for the top's
   pipeline, and waits for every partition to report idle. STOP ends when
   the next slot start has reached all four lanes, so keep the source
   streaming until ``pwr_sleep_ack`` rises.
2. Isolation is asserted, the partitions' clock gates close a cycle later,
   the partitions are put in reset, and ``pwr_sleep_ack`` rises. You may now
   switch ``VDD_CMB`` off.
3. To wake, switch ``VDD_CMB`` on and let it settle, then lower
   ``pwr_sleep_req``. The sequencer opens the clock gates with the partition
   reset held for 16 cycles, releases the reset, then releases isolation and
   lowers ``pwr_sleep_ack``.
4. The lanes resume together and send their first beat at the next slot
   start.

================================================  ===============================
interval                                          measured
================================================  ===============================
sleep request to ``pwr_sleep_ack`` high           224 cycles, and 1,715 cycles
                                                  with a slow egress slave
wake request to ``pwr_sleep_ack`` low             20 cycles (18.8 ns)
wake request to the first beat into the           190 and 208 cycles
partitions
================================================  ===============================

These come from the testbench's ``sleep`` run on the RTL of commit 2f7c0ca
with the handshake probe of ``scripts/handoff/bench_probes.py``. The sleep
entry takes up to a slot plus about 40 cycles when egress flows, and longer
while a slow slave holds beats in the partitions. The first beat waits for
the next slot start, so it depends on where the source is in its slot.

The block sets no shortest sleep. It leaves ``SLEEP`` on the first sampled
low of ``pwr_sleep_req`` and starts the wake reset at once, so the shortest
sleep is set by your switch: ``VDD_CMB`` must be back and settled before you
lower ``pwr_sleep_req``. A change of ``pwr_sleep_req`` during a sequence
waits until the sequence ends.

Entering ``SLEEP`` drops every bundle in progress: each valid entry whose
first pass got a context, and every bundle whose final pass got a context for
the slot ahead of which the block stopped. Their entries are invalidated and
never run again, and ``bundle_lost`` shows on every slot after the wake until
you send a ``CLEAR``. An entry that has not started keeps its allocation. The
first pass after the wake preloads the second slot after it, so an entry that
starts at that slot or later runs in full, and one whose start slot came
earlier is dropped with ``bundle_lost`` when a pass finds it active. The slot
count goes on during the sleep, so release or rewrite an entry whose final
slot comes before that second slot, or it runs when the count comes round to
its start slot.

Power intent
------------

The power intent is ``pusch_combiner.upf`` (UPF 2.1, IEEE Std 1801-2013,
IEEE Standard for Design and Verification of Low-Power Integrated
Circuits).

==============  ==========================================================================
item            content
==============  ==========================================================================
domains         ``PD_TOP`` (the whole scope, primary supply ``VDD``, ``VSS``) and
                ``PD_CMB`` (``u_lane0`` to ``u_lane3``, primary supply ``VDD_CMB``,
                ``VSS``)
supply ports    ``VDD``, ``VDD_CMB``, ``VSS``
isolation       every output of ``PD_CMB``, in the parent, on ``VDD``, enabled high by
                ``u_sequencer/clamp_enable``: valid, data, user, report and scan outputs
                clamp to 0, ``pwr_idle``, ``bist_done`` and ``bist_fail`` to 1
level shifting  none (both rails 0.7 V)
power states    ``RUN`` (both on) and ``SLEEP`` (``VDD_CMB`` off), with the legal
                transitions ``RUN`` to ``SLEEP`` and ``SLEEP`` to ``RUN``
retention       none: the partitions hold no state across a sleep
==============  ==========================================================================

The clamps are cells placed in the RTL (``AND2x2`` and ``OR2x2`` in each
partition's link), so your implementation tools must not insert isolation
again. Read the isolation strategy with ``-location parent`` as the
standard's ``set_isolation`` command defines it: the clamps stand in
``PD_TOP`` and are supplied by ``SS_TOP``. The power states follow the
standard's ``add_power_state`` command and the transitions its
``describe_state_transition`` command.

You own the power switch of ``VDD_CMB`` and the supply network outside the
block. The UPF declares ``VDD_CMB`` as a supply port and contains no
``create_power_switch``, so the switch, its control from ``pwr_sleep_ack``
and ``pwr_sleep_req``, and its rush-current limit are yours. ``test_mode``
releases isolation (``clamp_enable`` is ``isolate`` and not ``test_mode``),
so ``VDD_CMB`` must be on in test mode.

Static IR drop
--------------

The specification's limit is 0.4% inside a partition and 2.0% in the top at
the workload's own power (3% at 1.25 times the peak). Every figure below
rests on the assumed SRAM powers (2.4, 1.6 and 1.0 mW for the three macro
kinds), and is therefore an estimate.

==========  ===========  ============  ===========================
level       rail         static drop   run
==========  ===========  ============  ===========================
partition   ``VDD``      0.30%         ``release_1_0``
partition   ``VSS``      0.31%         ``release_1_0``
top         ``VDD``      2.25%         ``release_1_0``
top         ``VSS``      1.95%         ``release_1_0``
top         ``VDD_CMB``  1.28%         ``release_1_0``
==========  ===========  ============  ===========================

The top misses its limit on ``VDD`` at lane 2's FIFO register file
(15.8 mV at its terminal, halfway between the first bump column's ``VDD``
bumps at y = 10 and 110 um). The grid of release 1.0, as of ``top_route_10``, puts a strap of
each bump's own net under every bump and three of the four FIFO register
files under the first bump column with a grid of their own; the old grid
of ``top_signoff_9`` read 3.88% and 3.66%. The hand-off views carry the
report of each rail at each level from the sign-off run of the final
layout, with the estimates marked. The power in the workload was 49.7 mW
a partition and 264.7 mW for the top with four partitions (both
``release_1_0``), also estimates.

Scan
----

In ``test_mode`` isolation is released, every clock gate passes its clock
and every synchronized reset is taken from its pin. Shift at 10 ns with
``scan_en`` high. ``scan_out`` is held low while ``test_mode`` is low. Each
chain stays in one power domain and one clock domain. Hold ``test_mode``
low in functional operation. With it high, only scan is defined.

========  ==========  ===========  ============  ==========================================
chain     domain      instance     clock         flops
========  ==========  ===========  ============  ==========================================
0 to 3    ``PD_CMB``  ``u_lane0``  ``clk_core``  the partition's 10,427, split in four
4 to 7    ``PD_CMB``  ``u_lane1``  ``clk_core``  as above
8 to 11   ``PD_CMB``  ``u_lane2``  ``clk_core``  as above
12 to 15  ``PD_CMB``  ``u_lane3``  ``clk_core``  as above
16, 17    ``PD_TOP``  top          ``clk_core``  the top's ``clk_core`` flops, split in two
18        ``PD_TOP``  top          ``clk_fe``    the top's ``clk_fe`` flops
========  ==========  ===========  ============  ==========================================

The 19 chains hold 52,752 scan flops, and every chain shifted in the
gate-level scan run (``make gatesim``) on the final netlists of the top of
record (``top_route_3``). With 10,427 registers in the partition
(``lane_route_2``), the top's chains hold the other 11,044. Chain ``N`` runs from ``scan_in[N]`` to
``scan_out[N]``, and a partition's chains leave it through its clamps. The
order of each chain and its exact length are in the scan reports among the
views.

BIST
----

A rising edge of ``bist_start`` (asynchronous, synchronized inside) starts
March C- on the four banks of every partition, on the loop state and
allocation memories, and a write-all and read-all test of each FIFO with
four backgrounds. ``bist_done`` rises when all 22 macros have finished and
``bist_fail`` is the OR of their status. Both hold until the next start.
BIST holds ``s_axis_*_tready`` low, overwrites every memory, and leaves every
allocation entry invalid, so configure the block again after it.
Start BIST only with the sources idle and every output out, or while the
block sleeps. Beats taken after the ``bist_start`` edge are flushed, and the
lanes resume after BIST as after a flush (see Resets), so your source may go
on with its streams or start them afresh. A reset of either domain during
BIST voids the run, so start BIST again. The next BIST runs normally,
whatever the width of that reset.

BIST ran to ``bist_done`` after 2,626 cycles with ``bist_fail`` low on the
final top netlist of ``top_route_3``, with the partitions as their RTL
(``make gatesim-bist``). On a sleeping partition BIST reports a failure,
because its clamped ``bist_fail`` reads 1. A BIST start during a power
sequence waits for its end, and a sleep request during BIST waits for BIST.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
databases of both levels and from sign-off's run folders. Every step stops
on a missing input, and ``build/views/MANIFEST`` lists each file with its
source, size and checksum.

=================================  ==================================================
file                               content
=================================  ==================================================
``pusch_combiner.gds``             layout of the top with the partitions merged
``combiner_lane.gds``              layout of the partition
``pusch_combiner.lef``,            abstracts (``write_abstract_lef``)
``combiner_lane.lef``
``*_slow.lib``, ``*_typ.lib``,     timing models at SS, TT and FF, one corner a
``*_fast.lib``                     session, without the port driver
``pusch_combiner.v``,              netlists without and with supply pins
``pusch_combiner_pg.v`` and the
partition's
``*_SS.spef``, ``*_TT.spef``,      parasitics of each level, from sign-off's
``*_FF.spef``                      extraction
``*.sdc``                          constraints of each level and mode
``pusch_combiner.upf``             power intent
``*_scan_chains.txt``              scan chains in shift order
``ir/*_ir.txt``, ``ir/*.csv``      static drop of each rail at each level, with the
                                   voltage of every instance
=================================  ==================================================

The corners are the kit's SS (0.63 V, 100 C), TT and FF. The memories have
only a typical view, so every arc through them is an estimate at SS and FF,
and the block's constraints derate them by 10% instead of 5%.

The timing models' setup and hold constraints include the block's on-chip
variation. write_timing_model computes them without the constraints'
derates, which a level above applies only to delay arcs, so each input's
constraints are widened by what the 5% derates take from its worst path
inside the block (on the partition of ``lane_eco_6``: up to 22.2 ps of
setup and 22.5 ps of hold at SS, 13.4 and 13.7 ps at FF; on the top of
``top_close_2``: up to 43.0 ps of setup and 36.8 ps of hold at SS). The
hold constraints of ``bist_start``, ``rst_core_n`` and ``rst_fe_n``, which
no path checks for hold, keep their written values. Apply your own
derates to the models' delay arcs (clock to output and the clock tree
paths) as to any cell; the constraints need none on top.

The targets can also run one at a time (``views-gds``, ``views-abstract``,
``views-liberty``, ``views-spef``, ``views-sdc``, ``views-upf``,
``views-scan``, ``views-ir``, each with ``-lane`` and ``-top`` where it
applies). ``VIEWS_LANE_ODB``, ``VIEWS_TOP_ODB``, ``VIEWS_LANE_GDS``,
``VIEWS_TOP_GDS``, ``VIEWS_LANE_RUN`` and ``VIEWS_TOP_RUN`` point at other
inputs, and ``VIEWS_PARASITICS=estimate`` times a placed database with the
placement's wire estimate. ``make views-selftest`` plants a bad input for
every step and must see each one fail.

Open items
----------

The top is not signed off. Every item still open stands in the pending list
(``signoff/pending``) with its figure, cause and the attempts made on it.
In release 1.0 they are:

==============  ======================================================================
item            state
==============  ======================================================================
ir              2.25% on ``VDD`` against 2% at lane 2's FIFO register file; ``VSS``
                1.95% and ``VDD_CMB`` 1.28% pass; estimates on the memories'
                assumed powers
clock targets   the project's flat check reads ``clk_core`` at up to 662.6 ps
                against 595 ps, with 104.7 ps of skew (128.4 ps at FF) against
                100 ps; sign-off's own clock check passes
mutants         two of 30 mutants survive the top's testbench (one of them a real
                miss that the BIST fault run catches), and a third changes only
                ignored loop state bits
==============  ======================================================================

In release 1.0 setup and hold pass in every mode at every corner, both in
sign-off (setup +7.2 ps at SS, hold +5.9 ps at FF) and in the project's
flat timing of both levels' netlists, as do DRC, LVS, routing, clocks,
electrical limits, power, the grid and the macros. The top's setup at
placement (-57.4 ps with ideal clocks) misses the specification's -47 ps;
the routed top meets setup.
