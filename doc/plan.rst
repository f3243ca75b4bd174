NTN PUSCH repetition combiner
=============================

The combiner sits in the uplink of a LEO satellite gNB baseband. A UE in a
non-terrestrial cell repeats its PUSCH over a bundle of 4 to 32 slots with
DMRS bundling, and the combiner adds the repetitions coherently while it tracks
the Doppler frequency and its rate. It takes the post-FFT subcarriers of two
receive ports on four ingress lanes, derotates every subcarrier by the phase
that its UE's loop predicts, accumulates the bundle in SRAM, and on the final
slot streams the joint channel estimate and the combined data symbols to the
equalizer. The correlation of each slot's DMRS against the running joint
estimate feeds one shared second-order loop, which corrects phase, frequency,
frequency rate and the timing-advance ramp of every UE.

The block is built in ASAP7 at 1.0625 GHz (slow corner, 0.63 V, 100 C). The
partition ``combiner_lane`` is hardened once and placed four times under the
top ``pusch_combiner``. The partitions run on the switched rail ``VDD_CMB``
and the top on the always-on rail ``VDD``.

The ports, packets and registers are specified in the interface description.
This document gives the behaviour behind them, the arithmetic that the
reference model repeats bit for bit, and the implementation plan.

Data flow
---------

Each ingress lane carries one subcarrier of both receive ports per beat on
``clk_fe``. Subcarrier ``k`` of the carrier travels on lane ``k mod 4`` as the
lane's subcarrier ``j = k div 4``, so one resource block gives each lane three
subcarriers. Lane 0 also carries configuration packets between the beats.

1. Each lane is written into its CDC FIFO on ``clk_fe``. The FIFO stores
   ``tdata`` in a ``fakeregfile_64x64`` and ``tlast`` and ``tuser`` in a
   flip-flop array beside it, both under the same Gray pointers.
2. The distributor on ``clk_core`` looks at the head of every lane. A data
   beat is taken from all four lanes in the same cycle, so the four
   partitions stay in lockstep. A configuration beat at the head of lane 0
   is taken alone and passed to the configuration parser. A configuration
   beat on lanes 1 to 3 is taken alone and dropped.
3. The distributor numbers every data beat with its symbol and subcarrier
   index and the context set of its slot, and sends it to all four
   partitions through the same number of pipeline stages.
4. Each partition matches the beat against its contexts, derotates both
   ports, correlates DMRS beats, and accumulates the beat into its banks. On
   the final slot of a bundle it streams the result.
5. The four result streams cross the clamps and the channel pipeline to the
   merge at the east edge, which packs one subcarrier of each lane into one
   256-bit beat.
6. While slot ``s+1`` runs, the scheduler collects the correlation reports of
   slot ``s``, updates the loop, and preloads the contexts of slot ``s+2``.

Throughput is one subcarrier per partition per ``clk_core`` cycle. Ingress
delivers at most one beat per lane per ``clk_fe`` cycle (983.04 MHz), so the
core has 7.5% of spare cycles, which absorb configuration beats and the
partitions' bank conflicts never appear as stalls.

Slots, symbols and bundles
--------------------------

The source marks the beats. ``sym_start`` is set on the first beat of every
symbol, and ``slot_start`` is also set on the first beat of symbol 0 of every
slot. Inside a slot the symbols are numbered 0, 1, 2 and so on by their
``sym_start`` marks, and inside a symbol the beats are numbered from 0 by
subcarrier. A slot has 14 symbols. Beats of symbols 14 and 15 match no
context, and both counters saturate (at 15 and 1023).

The lanes are aligned at every slot start. The four lanes are separate
streams, so when a flush comes (see Resets) one lane can have taken a slot
start that another has not, by as many beats as the FIFOs and input
registers hold. Each FIFO counts the slot starts taken at its pin, and only
a reset of both pins clears the count. The distributor keeps each lane's
count at the last slot start that the four lanes passed together.

After a flush the distributor looks at each lane's first data beat, since
the source may either go on with its streams or start all four afresh.
Configuration beats are taken as usual and do not count.

- If some lane's first data beat after the flush is not a slot start, the
  source went on. Every lane then resumes at the first slot start that no
  lane had taken before the flush. A lane skips as many slot starts as it
  lags the lane that took the most, and discards its data beats up to the
  slot start where it resumes.
- If every lane's first data beat after the flush is a slot start, the
  source started afresh, and every lane resumes at that slot start.

Until one of the two is known, a lane whose first data beat is a slot start
waits with it at its head. A skipped slot start is not counted as a slot.
The two cases look the same when a source that goes on has stopped every
lane exactly at a slot start with one lane a whole slot ahead of another,
which needs slots of at most 67 beats a lane: what a lane's input register,
FIFO and two read-side registers hold together, not the FIFO's 64 words. The
lanes then resume at their heads' slot starts, a slot apart, and stay so until
the next flush or misalignment.

After wake-up, and whenever the four lane heads disagree in ``sym_start`` or
``slot_start``, each lane discards its data beats up to its own next slot
start. A disagreement also sets the sticky flag ``lane_misalign``.
Configuration beats are still taken during resynchronization.

The top counts slots. The number of the first slot after reset is 0, and
every later slot start adds one modulo 1024, unless a ``SLOTNUM`` packet has
been committed since the previous slot start, in which case the slot takes
that number. Slot starts discarded in ``SLEEP`` are counted too, and a
``SLOTNUM`` committed in ``SLEEP`` numbers the next of them. A context-set bit toggles at every slot start, and every beat
carries it to the partitions. Contexts built for the next slot are loaded
into the set that the next slot will use.

An allocation entry describes one bundle of one UE. Slot ``t`` is slot
``pos = (t - start) mod 1024`` of the bundle, and the entry is active in slot
``t`` when ``pos < L``. Position 0 is the first pass, position ``L-1`` the
final pass, and every other position a middle pass. An entry becomes invalid
when its final slot has been preloaded, when its final slot gets no context,
when it is released, or when a sleep drops its bundle (see Power sequence).

Rows and bank words
-------------------

A context with ``P`` resource blocks covers the lane subcarriers
``j0 = 3 * prb_first`` to ``j1 = 3 * (prb_first + P) - 1``, so ``N = 3P``
subcarriers and ``W = ceil(N / 2)`` words a row. A bank word holds two
subcarriers, the even one (``j - j0`` even) in bits 63:0 and the odd one in
bits 127:64. Each half holds port 0 I, port 0 Q, port 1 I and port 1 Q as
16-bit two's complement numbers, from the low bits up.

With ``D`` DMRS symbols in the slot, a context uses ``15 - D`` rows from its
bank base ``B``. Data symbols take rows 0 to ``13 - D`` in symbol order, and
the joint estimate takes the last row. Data symbol ``n`` is row
``n - (DMRS symbols before n)``. The word of beat ``j`` in a row starting at
``R`` is ``w = R + (j - j0) div 2``, taken modulo 1024. Word ``w`` is in bank
``w mod 4`` at bank address ``w div 4``, so consecutive words are interleaved
over the four banks.

Phase and derotation
--------------------

Phases are 24-bit unsigned numbers in units of 1/2^24 turn and wrap modulo
2^24. A context holds the slot phase ``theta``, the phase step per symbol ``f``
and the ramp per subcarrier ``rho``. The beat of symbol ``n`` at lane
subcarrier ``j`` of lane ``l`` has carrier subcarrier ``k = 4j + l`` and phase::

    phi = (theta + n * f + k * rho) mod 2^24

The phase is rounded to ten bits, ``p = ((phi + 2^13) div 2^14) mod 1024``,
with quadrant ``q = p div 256`` and index ``i = p mod 256``. The sine table has
257 entries, ``T[m] = round(32767 * sin(pi * m / 512))`` for ``m`` from 0 to
256, rounded half away from zero. Cosine ``c`` and sine ``s`` are:

=  ===========  ===========
q  s            c
=  ===========  ===========
0  T[i]         T[256 - i]
1  T[256 - i]   -T[i]
2  -T[i]        -T[256 - i]
3  -T[256 - i]  T[i]
=  ===========  ===========

Each port sample ``(I, Q)`` is multiplied by ``c - js``::

    I' = sat16((I * c + Q * s + 2^14) >> 15)
    Q' = sat16((Q * c - I * s + 2^14) >> 15)

Here and below ``>>`` is an arithmetic shift (floor division by a power of
two) and ``sat16`` limits a value to -32768 to 32767. The saturation is needed
because a rotation can grow a full-scale sample by the square root of 2.

Accumulation
------------

A data beat contributes ``x = y' >> sd`` to its word half, where ``y'`` is the
derotated sample (all four components) and ``sd = ceil(log2 L)``. A DMRS beat
contributes ``y' >> se`` to the joint-estimate word of its subcarrier, where
``se = ceil(log2(L * D))``. Every add is ``sat16(old + x)`` for each
component.

The first touch of a word in a bundle writes without reading. Each
partition keeps a touch mark for each of its 1024 bank words to find it. The
region of a context is the ``(15 - D) * W`` words from its bank base, modulo
1024, and all 1024 words when ``(15 - D) * W`` is 1024 or more. At every slot
start, the marks of the regions of the contexts that make their bundle's
first pass in that slot are cleared. Every beat that a context takes sets
the mark of its word. A beat is a first touch when the mark of its word is
clear. The odd beat of a word that directly follows the word's even beat in
the same context and symbol is a first touch too when that even beat was
one.

A word's first touch is therefore the first beat of the bundle that reaches
it, in whatever pass, unless another bundle's first pass clears the mark
while the bundle is in progress (see below). A word that a short symbol or a lower context keeps
from the first pass starts from zero in the pass that first reaches it. A
first touch writes the contribution of both beats of the word. A first touch
writes zero to the half whose beat does not reach the context: the odd half
of a row's last word when ``N`` is odd, a beat taken by a lower context, or a
beat beyond the end of its symbol. Every later touch reads the word, adds
the contribution of its beats, and writes it back.

Where the regions of two bundles in progress overlap, the first pass of the
later one clears the marks of the earlier one's words in the overlap, whether
or not it takes beats there. The earlier bundle's next beat on such a word
is then a first touch and starts the word from zero. Give bundles that are in
progress at the same time regions that do not overlap when each must keep its
own sums.

The result is exactly that of processing the beats one at a time in stream
order with these marks, each seeing every update of the beats before it. This holds for every
context width, every bank base, overlapping bank regions, contexts cut by
lower contexts, symbols that end inside an allocation, and re-reads of a
word soon after its write (two DMRS symbols of one small context on adjacent
symbols). How the partition keeps this is described under Partition pipeline.

On the final pass a data beat streams ``old + x`` (saturated, both ports) as
a data output beat. The DMRS beats of the last DMRS symbol of the slot stream
the finished joint estimate of their subcarriers. DMRS beats of earlier DMRS
symbols stream nothing. First and middle passes stream nothing.

Correlation and reports
-----------------------

A DMRS beat that is not a first touch correlates its derotated sample ``y'``
against the joint estimate ``h`` of its subcarrier as it stands before this
beat's contribution. Over the two ports::

    cI = sum over p of (y'I * hI + y'Q * hQ)
    cQ = sum over p of (y'Q * hI - y'I * hQ)

A DMRS beat at ``j > j0`` also forms the differential product with the
derotated sample of subcarrier ``j - 1`` of the same symbol and context, which
is the beat before it. A DMRS beat whose beat ``j - 1`` went to another
context forms no differential product::

    dI = sum over p of (y'I(j) * y'I(j-1) + y'Q(j) * y'Q(j-1))
    dQ = sum over p of (y'Q(j) * y'I(j-1) - y'I(j) * y'Q(j-1))

Each of the four sums is shifted right by 10 and added into a 40-bit
accumulator of its context. The partition keeps one set of accumulators for
each context set. Each accumulator pair has a flag that is set by its first
term, so the report says whether a reference existed (``ref``). The DMRS
beats are taken to be descrambled by the front end, so ``y'`` of a DMRS beat
is the channel itself.

The accumulators and flags of a set are cleared by the slot start beat that
selects that set, before its own terms are added. When that beat has passed
the correlator, the sums of the other set are final and the partition pulses
``rpt_valid``. The top reads them on ``rpt_sel`` and ``rpt_data`` while the
next slot runs.

Loop
----

The loop state of each allocation entry holds ``theta``, ``f``, ``r`` (the
change of ``f`` per slot) and ``rho``, each 24 bits and wrapping modulo 2^24.
The stored state is the prediction for the next slot that will be preloaded.
It is written by a ``STATE`` packet, and otherwise only by the scheduler's
pass.

The pass runs once a slot. It starts when the slot start beat of slot ``S`` is
distributed, handles the reports of slot ``S - 1``, and preloads the contexts
of slot ``S + 1``.

1. The pass waits for ``rpt_valid`` of all four partitions.
2. For every context ``c`` that was loaded for slot ``S - 1``, whose entry
   ``e`` has not been written by a packet since that context was preloaded,
   the four lanes' sums are added (42 bits). If any lane's correlation flag
   is set, ``e_phi = angle(C)`` updates the state::

       theta += e_phi >> kp
       f     += e_phi >> kf
       r     += e_phi >> kr

   If any lane's differential flag is set, ``e_tau = angle(D)`` updates the
   ramp, ``rho += e_tau >> (kt + 2)``. The extra shift by 2 is there because
   adjacent lane subcarriers are four carrier subcarriers apart. A report
   of an entry that has been rewritten is dropped, so that a new UE never
   starts from the old UE's frequency.
3. The contexts of the set for slot ``S + 1`` are cleared. Valid entries are
   visited in increasing entry order. For each entry active in slot
   ``S + 1``, the scheduler checks that the entry was started (preloaded for
   its first pass), unless this is its first pass. An entry that should have
   started and did not is invalidated and sets ``bundle_lost``. The first
   ``ALLOCS`` active entries get contexts 0 to ``ALLOCS - 1`` in order, and
   any further entry sets ``alloc_overflow`` and gets no context. An entry
   that gets no context is neither started nor advanced, and one whose final
   slot gets no context becomes invalid as if preloaded. A context carries
   the state as stored, and the state is then advanced by one slot::

       theta += 14 * f
       f     += r

The update from the DMRS of slot ``s`` therefore takes effect in the contexts
of slot ``s + 2``. Reset sets the gains to ``kp = 2``, ``kf = 7``, ``kr = 12`` and
``kt = 2``. Because ``f`` is a step per symbol, a correction of ``f`` moves the
phase 14 times as far in one slot, and the loop acts two slots late, so the
gains must keep ``2^-kp + 14 * 2^-kf`` well under one half. The reset gains give
0.36, and gains of ``kp = 1`` and ``kf = 3`` were seen to diverge in the model.

The loop's effect depends only on the slot index and the beat stream, never on
cycle timing. The slot start beat of slot ``S + 1`` is held in the distributor
until the pass of slot ``S`` has ended and every committed packet has been
written. In the testbench's ``workload`` run on the RTL of commit 2f7c0ca
(``scripts/handoff/bench_probes.py``), a pass with eight reported and eight
preloaded contexts took 234 to 246 cycles from the slot start beat to the end
of the preload, against 236 to 252 from the estimate of
``40 + 20 * A + 2 * V + 4 * M`` cycles for ``A`` reported contexts, ``V`` valid
entries and ``M`` preloaded contexts. Every measured pass with ``A`` and ``V``
of at least 1 took ``68 + 17 * A + V + 4 * M`` cycles (91 for one context), so
a slot of at least 14 x 24 beats a lane never waits with 8 allocations and 16
valid entries (252 cycles). The workload's throughput window assumes this.

Angle
-----

``angle(x, y)`` is a vectoring CORDIC with a 24-bit result in turns.

1. If both inputs are zero, the angle is 0.
2. Let ``sh`` be the smallest shift for which ``x >> sh`` and ``y >> sh`` both lie
   in -2^23 to 2^23 - 1, and take those two values.
3. If ``x`` is negative, negate both and start with ``z = 2^23``, else with
   ``z = 0``.
4. For ``i`` from 0 to 15, with ``x`` and ``y`` taken before the step: if
   ``y >= 0`` then ``x += y >> i``, ``y -= x >> i``, ``z += A[i]``, else ``x -= y >> i``,
   ``y += x >> i``, ``z -= A[i]``. The values need 27 bits.
5. The result is ``z`` modulo 2^24, read as a signed number.

``A[i] = round(2^24 * atan(2^-i) / (2 pi))``:

=  =======  =  ======  ==  =====  ==  ====
i  A[i]     i  A[i]    i   A[i]   i   A[i]
=  =======  =  ======  ==  =====  ==  ====
0  2097152  4  166669  8   10430  12  652
1  1238021  5  83416   9   5215   13  326
2  654136   6  41718   10  2608   14  163
3  332050   7  20860   11  1304   15  81
=  =======  =  ======  ==  =====  ==  ====

Configuration timing
--------------------

A configuration packet is committed only at its ``tlast`` beat with the right
length and a known type. A data beat at lane 0's head while a packet is open
drops the packet and sets ``cfg_malformed``. Committed packets other than
``CLEAR`` wait in a queue of four and are written to the tables only while no
pass runs. When the queue is full and lane 0's head is a configuration beat,
the distributor waits until a pass ends. A packet whose ``tlast`` precedes the
slot start beat of slot ``S`` in lane 0's stream is therefore seen by the pass
of slot ``S``, and a later packet by the next pass.

Every flag event and every ``CLEAR`` acts in the order of its beat in the
lane streams, whatever the cycle timing and however long packets wait in the
queue. A ``CLEAR`` clears every event placed before it and none placed after
it. The events are placed as follows:

- a ``CLEAR``, ``cfg_malformed`` and ``alloc_range`` at the packet's last beat
  in lane 0, or at the data beat that cuts the packet,
- ``cfg_wrong_lane`` at its configuration beat on lane 1, 2 or 3, which comes
  ahead of lane 0's configuration beats before the same data beat,
- ``lane_misalign`` at the data beats whose marks disagree,
- ``alloc_overflow`` and ``bundle_lost`` at the slot start beat of the pass
  that raises them,
- the ``bundle_lost`` of a sleep drop after every beat taken before the
  block stopped, so a ``CLEAR`` in the stopped slot keeps it and one parsed
  in ``SLEEP`` clears it.

The parser acts on a ``CLEAR`` when it commits it. The range check of an
``ALLOC`` and the pass report their events well after their beats, so such an
event is dropped when a ``CLEAR`` has been committed since its packet or
since the slot start of its pass. While the lanes resynchronize, each lane
drops its data beats on its own, and a configuration beat on lane 1, 2 or 3
is then ordered against a ``CLEAR`` by the cycle in which it is taken.

The error flags that an output beat carries are those that stood when the
slot start beat of its slot was distributed, so every flag raised during slot
``S`` first shows on the beats of slot ``S + 1``. The merge keeps one snapshot
for each context set, taken when the slot start beat of that set is
distributed, and stores it with each result beat of that set as the beat
enters the egress buffer. A beat therefore leaves with its own slot's flags
however long it waits for ``m_axis_tready``.

An ``ALLOC`` packet is rejected with ``alloc_range`` when ``L`` is outside 4 to
32, ``D`` is outside 1 to 3, ``P`` is 0, ``j1`` exceeds 1023, or
``B + (15 - D) * W`` exceeds 1024.

Overlapping allocations are legal. A beat is taken by the lowest-numbered
matching context, and in touches after the first, a context that loses beats
to another one leaves its words untouched there. Overlapping bank regions are
legal and follow the stream-order rule with the touch marks of Accumulation.

Resets
------

Each reset pin is synchronized into each clock domain by a synchronizer
that synchronizes assertion as well as release, so no flip-flop in a running
domain ever sees a reset change outside its own clock edge. The egress merge
has its own synchronizer of ``rst_core_n`` beside its output flip-flops. When
the pin changes inside the capture window, the merge can enter or leave reset
one ``clk_core`` cycle apart from the rest of the core.

A lone reset of either pin flushes both sides of every FIFO in a flush round
on ``clk_core``. The core stops its side (no reads, head registers empty, its
synchronizer of the write pointer held in reset) and raises a request. The
front end clears its write pointer on the edge at which it first sees the
request and echoes it. It may then write again from address 0, while it
holds its synchronizer of the read pointer in reset and takes the read
pointer as 0. Once the echo arrives, the core clears its read pointer, drops
the request and runs again, and it starts no new round until the echo has
fallen. A pointer therefore jumps to 0 only while the other domain holds its
synchronizer of that pointer in reset, and both sides are in reset together
in every round. A reset starts a round as soon as a domain samples it,
whatever its width. ``rst_fe_n`` counts once a ``clk_fe`` edge samples it
low, and ``rst_core_n`` once an edge of either clock does. The core domain
is reset only when a ``clk_core`` edge samples ``rst_core_n``, so a pulse that
only ``clk_fe`` samples acts as a lone ``rst_fe_n``. A pulse that no edge
samples has no effect. The start of BIST also starts a round. The slot start
counts that the distributor compares are those at the front end's clear.

Every handshake between the two domains (the flush round and BIST's FIFO
backgrounds) comes out of a lone reset of either pin, of any width, in the
same state on both sides.

The round's state and the slot start counts are reset only while both pins
are low together, so a lone reset never loses them. Both pins must then stay
low together for at least four cycles of each clock.

====================  =========================================================
event                 outcome
====================  =========================================================
``rst_fe_n`` alone    ``s_axis_*_tready`` falls at a ``clk_fe`` edge and stays
                      low while the reset is held and until its flush round
                      has cleared the front end's side of every FIFO, which
                      outlasts a reset shorter than 6 ``clk_fe`` cycles. It is
                      high again by the fourth ``clk_fe`` edge after the
                      release or the tenth after the pin fell, whichever is
                      later. The
                      core keeps its tables, contexts and loop state. A
                      packet still open is dropped and sets
                      ``cfg_malformed``. The lanes realign as in Slots,
                      symbols and bundles.
``rst_core_n`` alone  The whole core domain is reset, including the
                      allocation valid bits, and its flush round clears both
                      sides of every FIFO. ``m_axis_tvalid`` falls at a
                      ``clk_core`` edge. The sequencer restarts in its sleep
                      state and wakes the partitions when ``pwr_sleep_req``
                      is low. ``s_axis_*_tready`` stays low while the reset
                      is held and until the round has cleared the front
                      end's side. A pulse that no ``clk_core`` edge samples
                      and a ``clk_fe`` edge does acts as ``rst_fe_n`` alone.
====================  =========================================================

No port accepts a transfer while the logic behind it is in reset or
stopped. The ready and valid outputs are gated with the same reset or stop
that the logic behind them uses, so the last transfer completes on the edge
before it takes effect. Beats still in the FIFOs when a round clears them are
lost, a beat that the core had already read is processed, and every beat
taken after ``s_axis_*_tready`` rises again is kept. A bundle
that spans a flush therefore gives results that depend on the beats lost.

Every control flip-flop (valid bits, pointers, counters, states and flags)
has a synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. Data registers that are always qualified by a valid bit
have no reset, to save about one gate a bit. Every clock
gate inside a domain passes its clock while the domain is in reset, and the
partition ignores the stall during its reset, so that every flip-flop sees
the reset. The partition's own clock gate in the top is the exception. It
is closed in ``SLEEP``, while the partition is held in reset, and opens in
``WAKE`` for the clocked reset.

Power sequence
--------------

The sequencer runs on ``clk_core`` and ``VDD``, and its reset state is
``SLEEP``.

===========  ==========================================================  ===
state        action and exit                                             ack
===========  ==========================================================  ===
``RUN``      normal traffic; leaves on ``pwr_sleep_req`` high            0
``STOP``     the distributor finishes the slot in progress and stops     0
             before the next slot start; leaves when it has stopped and
             no pass runs. STOP ends when the next slot start has
             reached all four lanes, so keep the source streaming until
             ``pwr_sleep_ack`` rises.
``TRANSIT``  waits 32 cycles for the beats in the top's pipeline         0
``DRAIN``    waits until every ``pwr_idle`` is high                      0
``ISOLATE``  asserts isolation, then closes the partition clock gates    0
``SLEEP``    isolated, gated and in reset; leaves on ``pwr_sleep_req``   1
             low
``WAKE``     partition reset asserted and clock gates open for 16        1
             cycles
``RELEASE``  partition reset released, then isolation released           1
===========  ==========================================================  ===

In ``SLEEP`` the distributor still reads every lane, discards data beats and
parses configuration packets, and no pass runs. The slot count goes on, and
the slot start ahead of which the block stopped is the first slot skipped.
``SLEEP`` discards the data beats of all four lanes together, so after
``RELEASE`` the lanes resume at the next slot start. A change of ``pwr_sleep_req`` during a sequence waits until the sequence ends.

Entering ``SLEEP`` drops every bundle in progress. These are the valid entries
that have started (their first pass got a context) and every bundle whose final
pass got a context for the first skipped slot. Their entries are invalidated,
so none of them runs again, even when the slot count comes round to its start
slot, and ``bundle_lost`` is set, so it shows on every slot after the wake
until a ``CLEAR``. The drop comes after every packet that precedes the first
skipped slot start in lane 0's stream and before every later packet. BIST
sets no ``bundle_lost``, because it invalidates every entry at its end.

An entry that has not started when the block enters ``SLEEP`` is not in
progress and keeps its allocation. The first slot after the wake runs without
contexts, and the first pass after the wake preloads the second slot. An entry
whose start slot is that second slot or a later one runs in full. One whose
start slot came earlier is dropped with ``bundle_lost`` by the first pass that
finds it active (see Loop). One whose final slot also came before that second
slot is never found active, so it stays valid and runs when the slot count
reaches its start slot again. Release or rewrite such an entry.

The legal power states and transitions are RUN to SLEEP (through ``STOP``,
``TRANSIT``, ``DRAIN`` and ``ISOLATE``) and SLEEP to RUN (through ``WAKE`` and
``RELEASE``). ``VDD_CMB`` may be off only while ``pwr_sleep_ack`` is high and
``pwr_sleep_req`` is high.

Every partition output passes one clamp in the top. Valid, data, user and
report outputs clamp to 0. ``pwr_idle``, ``bist_done`` and ``bist_fail`` clamp to
1, so the sequencer sees a drained partition and a BIST run on a sleeping
partition reports a failure. Both rails are 0.7 V, so no level shifters are
needed.

BIST
----

A rising edge of ``bist_start`` starts BIST when no power sequence is running,
and otherwise when the sequence ends. A sleep request during BIST waits until
BIST ends. BIST stops the distributor and holds ``s_axis_*_tready`` low.

Each partition runs March C- on its four banks in parallel. The top runs March
C- on the loop state and allocation memories, and tests each FIFO with a
write-all pass from ``clk_fe`` and a read-all pass on ``clk_core`` for each of
the backgrounds all zeros, all ones, 0x5555... and 0xAAAA.... Each of the 22
macros has a status flip-flop, ``bist_fail`` is their OR, and ``bist_done``
rises when all have finished. Both hold until the next start.

BIST overwrites every memory, so at its end every allocation entry is invalid,
the FIFOs are flushed, and the partitions get the wake reset if they are
powered. Start BIST only with the sources idle and every output out, or while
the block sleeps. Beats taken after the ``bist_start`` edge are flushed by the
flush round that BIST starts, and the lanes realign after BIST as after a
reset. A reset of either domain during BIST voids the run, so start BIST
again.

Test
----

In ``test_mode`` isolation is released, every clock gate passes its clock,
and every synchronized reset is taken from its pin. Scan is inserted after
synthesis. Each chain stays in one power domain and one clock domain: four
chains in each partition, two on ``clk_core`` in the top and one on ``clk_fe``
in the top, 19 in all. A partition's chains leave it through its clamps.
Hold ``test_mode`` low in functional operation. With it high, only scan is
defined.

Partition pipeline
------------------

=================  ===================================================  ======
unit               content                                              cycles
=================  ===================================================  ======
input and context  input register, context match, row and word address  2
phase generator    ``theta + n * f + k * rho``                          2
sine and cosine    quarter-wave table                                   2
derotator          eight 16 x 16 products, rounding, saturation         3
accumulator        bank read, forwarding, add, write-back               5 max
DMRS correlator    products on the accumulator's read data              3
output             output register                                      1
=================  ===================================================  ======

The beats of a word that arrive in consecutive cycles share one
read-modify-write, whose read is issued with the first of them, in cycle
``t``. The read data are captured in cycle ``t + 1`` whether or not the
pipeline is stalled, because the macro does not hold its output, and the sum
is formed in cycle ``t + 2``. A first touch writes without a read. A
read-modify-write of a word that another one started in the five cycles
before it reads nothing either, and takes the newest value from that one's
registers.

From cycle ``t + 2`` the write-back waits in a queue of four slots: the add
stage, whose sum goes to the macro's data pins straight from the adder, and
the three stages after it. In every cycle each bank without a read writes its
oldest waiting write-back. A write-back must be issued by cycle ``t + 5``,
and one still waiting then would be lost, which an assertion reports. The
schedule check in the model repeats this schedule beat by beat and shows
the bound for every context width and bank base, contexts cut by the beats
of lower contexts, symbols that end inside an allocation, first touches,
re-reads of the joint-estimate row and words split by empty cycles. The path
from the add stage's registers through the forwarding select, the saturating
add and the write-data select to the macro's data pins is the partition's
bank read-modify-write path.

The stall from the merge freezes every pipeline stage with one clock gate,
while the read-data capture and the write-back queue keep running.

Sizes and margins
-----------------

Each partition holds two context sets of ``ALLOCS`` contexts, with
``ALLOCS = 8`` (accepted 6 to 10). Both levels read ``ALLOCS`` from the
package ``cmb_sizes``, because a hardened partition is instantiated without
parameters, so the partitions always hold the top's count. Every context index
across the partition boundary is 4 bits. Another value changes the partition's
RTL, and the partition is then hardened again. The plan's estimate was 26,000
cells a partition and 15,000 in the top. The first full-size synthesis gave
about 56,500 cells a partition and 33,000 in the top (Yosys with the ASAP7
Liberty, before scan and repair), so the corrected planned size is 57,000
cells a partition and 33,000 in the top, about 261,000 in all. The partition
is larger than planned because its storage alone is about 5,000 flip-flops
(two context sets of 152 bits and two sets of 160-bit sums for each context)
and it has 24 multipliers of 16 by 16 bits, 16 of them in the correlator. Each
context costs about 1,800 cells, so ``ALLOCS = 6`` would save about 3,600
cells a partition, and 8 is kept because the workload and the review case of
eight one-PRB allocations need it.

A partition's standard cells take about 12,900 um2 after synthesis and its
four banks 5,616 um2 plus their halos. At 53% utilization the core needs
12,900 / 0.53 + 7,000 = 31,300 um2, which is the 190 x 170 um outline.
The 190 um width leaves a 10 um channel in a 200 um pitch, four bump
pitches.

Clocks and budgets
------------------

============  =======  =========================  ================
clock         period   uncertainty (setup, hold)  source
============  =======  =========================  ================
``clk_core``  941 ps   28 ps, 8 ps                southwest corner
``clk_fe``    1017 ps  30 ps, 8 ps                west edge
scan shift    10 ns    as above                   both clocks
============  =======  =========================  ================

The two clocks are asynchronous. Each crossing is a Gray pointer, a
synchronized reset or a handshake bit through a two-flop synchronizer, and is
bounded by a maximum delay of one destination period.

=========================  ===============================================
path                       budget at the slow corner
=========================  ===============================================
ingress pin to flip-flop   1017 - 460 - 30 = 527 ps, no logic before it
egress flip-flop to pin    941 - 375 - 28 = 538 ps, straight from flops
``m_axis_tready`` to flop  941 - 460 - 28 = 453 ps
handshake pins             941 - 470 - 28 = 443 ps, registered at the pins
=========================  ===============================================

The port delays are given against the mean arrival of each clock at its
registers, which follows the built tree, so the insertion delay does not
count against a port's budget. The integrator's clock reaches the port
registers with that insertion delay.

Every internal path has 941 ps less 28 ps of uncertainty, with 5% OCV on cells
and nets and 10% on the macros, which have only a typical view. At most 25% of
the cells are SLVT.

The ``clk_core`` insertion delay budget is 595 ps: trunk 280 ps, partition
clock gate and pin 40 ps, partition tree 230 ps, margin 45 ps. Every sink is
within 100 ps of the others, and the registers on the port paths of each clock
lie within 30 ps of their mean arrival. Insertion and skew are judged at the
slow corner, the port registers' spread at the slow and fast corners, and
the slew at every register clock pin is at most 60 ps at the typical
corner.

Clock distribution
------------------

The trunk carries ``clk_core`` from its pin on the south edge, 30 um from the
southwest corner, to the four partition clock gates. It runs north from the
pin to the row of the gates, about 12 um south of the partitions, east through the always-on strip to the
middle of the four gates, and there splits into a west and an east half of
200 um, each ending beside its two gates 100 um on either side. The longest
run from the pin to a gate is about 790 um. The trunk nets take a rule of
three times the minimum width and three times the minimum spacing on M6
and M7 and route on those two layers alone. The deck forbids a width of an
even multiple of the minimum on these layers (M6.W.3, M7.W.3), which the
double width broke in run ``top_signoff_9``. The technology's spacing
table asks 72 nm beside a wire wider than 33 nm on both layers, more than
the double spacing of 64 nm, which left a signal's wire too close to the
trunk in run ``top_signoff_10``; three times the minimum is 96 nm. The
wider wire only lowers the figures below, and the wider spacing lowers
the trunk's coupling.
The router applies its clock layer range to every clock net above the
leaves, so the tree's other upper nets are routed as signals while the
trunk is routed globally, and they run at default width on M2 to M7.

The repeaters are SLVT ``BUFx24``. At the slow corner a repeater has about
21 ps of intrinsic delay and 0.24 kohm of drive resistance, and its input is
2.3 fF. A wide M7 wire has about 6.3 ohm and 0.18 fF per um. A stage of
length L then takes about 21 + 0.24 (0.18 L + 2.3) + 0.0063 L (0.09 L + 2.3)
ps, which is 33 ps at 100 um (0.33 ps/um), 43 ps at 150 um (0.29 ps/um)
and 56 ps at 200 um (0.28 ps/um), with a slew at the far end of about 40,
55 and 75 ps. The repeaters stand at most 150 um apart, so the longest run
has one buffer at the pin and seven repeaters, about 260 ps. The intrinsic
delay rises to 26 to 30 ps at the 40 to 50 ps slews inside the trunk, and
the taps load it, so 290 to 320 ps is the likely figure, and the trunk is
measured after each tree. Routed and extracted (run ``top_route_6``), the
trunk and gate reach the partitions' clock pins in 409 to 430 ps at SS,
about 50 ps a stage over eight stages, so the trunk misses its budget by
about 100 ps while the partition's tree (190 ps from its pin) is 40 ps
under its own. The partition's
clock gate is an SLVT ``ICGx3`` 8 um south of the partition's clock pin,
which it drives directly, in about 35 ps. The trunk and gate take about
285 ps of their 320 ps.

Inside a partition the tree starts from the clock pin in the middle of the
south edge and reaches the farthest register, about 265 um away, through
SLVT ``BUFx24``, ``BUFx16f`` and ``BUFx12`` buffers. The clock gates are
SLVT too. The tree's nets above the leaves run on M5 and M6 with double
width and spacing. The tree must stay within 230 ps at the slow corner.

The top's own registers do not hang on one root. Each register and clock
gate of the top on ``clk_core`` is clocked from a tap buffer beside the
nearest trunk repeater, so the ingress logic and distributor take the
trunk near the pin, the scheduler, loop and memories the middle, the merge
the east end, and each link the repeater beside its partition's gate. Each
tap's tree is then delayed by SLVT buffers ahead of the tap until the mean
arrival of its registers matches the mean arrival at the partitions'
registers (trunk, gate and the partition's own latency from its timing
view). The balance is read on the global routes at the slow and fast
corners. A delay buffer scales between the corners as a cell does (9.3 ps
at FF for 15.4 ps at SS), and the partitions' path as 0.70, so each tap
takes the count that leaves the smaller error at either corner. Clock
gates take taps of their own, and a tap's gates are balanced against each
other first: each gate whose registers arrive earlier than those of the
tap's latest gate gets a chain of the same delay buffers at its clock pin,
counted the same way at both corners, since the tree builder builds each
gate's tree alone (91 ps between two gates of one tap on the placement of
top_place_6). The top's registers then lie within 100 ps of the partitions', and
its port registers within 30 ps of their clock's mean. ``clk_fe`` has its
own tree from a buffer at its pin on the west edge.

The partitions' clock-gate enables come from the sequencer, whose register
is clocked at the partitions' register arrival, while the gates are
clocked at trunk arrival, up to 270 ps earlier (gate and partition tree).
An enable path has 941 - 28 - 270 ps, less the gate's setup of about 45 ps,
the register's clock-to-output of about 80 ps and 5% of variation, about
490 ps for up to 400 um of wire, so it is timed as a single-cycle path.

SLVT is allowed in the clock trees, the clock gates and setup repair, and
must stay at most 25% of the cells at each level and over the chip.
Synthesis and placement use LVT and RVT only.

Floorplan
---------

The die is 840 x 280 um, 3 to 1. The four partitions (190 x 170 um) sit in a
row along the north edge at x = 25, 225, 425 and 625 um, with 10 um channels
between them. The top fills the 110 um south strip, the channels and a 25 um
margin at the west and east edges.

Inside a partition the four banks stand in one row along its north edge as two
face-to-face pairs, the west bank of each pair mirrored (MY), so both pin
edges face the channel that holds the pair's read-modify-write logic. The
derotator and correlator sit between the banks and the south pins.

In the top, the four FIFOs sit at the west edge beside the ingress pins, the
loop state and allocation memories sit in the middle of the south strip, and
the merge sits at the east edge. Each partition's clock gate and clamps sit
directly south of it. A link's input and capture registers stand under its
partition's pins, and each of its middle stages (the first stage after the
distributor, the output stage before the merge and the report stage) stands
as one block halfway along its path, clamped into the south strip below the
20 um band under the partitions that the clock trunk and the tap gates take,
so that both halves get the same wire and one compact clock leaf serves the
stage. A block beside the trunk pushed its middle net 65 um off line in
routing, and the clock came 41 ps later (run ``top_clock_trace``).
The top's scan chains are stitched again once these blocks stand, so that
they follow the stages rather than the rough placement before them.
Ingress enters on the west, egress leaves on the east, the handshake and
test pins sit on the south, and ``clk_core`` enters at the southwest corner.
Partitions route on M1 to M6 and the top on M1 to M7, with M8 and M9 for
power.

The four FIFO register files (8.36 x 28 um) stand up the west edge in lane
order, 32.4 um apart, mirrored so that their pins face the read logic to the
east. The three files below the partitions stand centred under the first
bump column, at x = 15.822 to 24.182 um, so that the column's ``VDD`` strap
on M9 (x = 19 to 21 um) runs right over them. Lane 3's file reaches
y = 127.4 um, beside ``u_lane0``, and under the column its pins would face
the partition's edge 0.9 um away. It stays at the core's west edge, with a
15.6 um channel in front of its pins. Every file's east edge lies within
25 um of the die's west edge, and its pins face at least 10 um of open core,
the width of a channel between partitions.

The strip west of the column is 12.7 um wide, under the 14 um that a row
needs, and can be reached only across the files, so it is a placement
blockage without rows. The ingress pins stay on the west edge, their buffers
stand east of the files, and the pins' wires cross the files on M6, where
the files' own straps leave about 70% of the tracks free (see Power grid).

The loop state and allocation memories face each other across a channel of
20.9 um. The 20 um channel is widened by whole sites until the memories'
halo edges keep 0.2 um clear of the core's M5 strap pairs. A row that ends
under a pair gets no via stacks from it, and the cells at that end of the
channel then hang on the next pair alone.

Power grid
----------

Bumps sit on a 50 um grid (x = 20 + 50n, y = 10 + 50n) with 16 um pads.
Power and ground bumps alternate like a checkerboard, and the power bumps
carry ``VDD_CMB`` over the partitions and ``VDD`` elsewhere. The static drop
limit of 3% at 1.25 times the peak workload is 2.4% at the workload's own
power, shared as 0.4% inside a partition and 2.0% (14 mV) in the top. For the
drop analysis each SRAM adds 2.4 mW (256x128), 1.6 mW (256x64) or 1.0 mW
(64x64), and every figure that rests on these powers or on the macros'
typical-only timing is an estimate.

The grid is sized for the bump that carries the most current. A partition
takes 49.6 mW (run ``lane_signoff_4``), 70.9 mA at 0.7 V, through the six
``VDD_CMB`` bumps over it, and the top's own 63.5 mW (run
``top_signoff_3``, 261.9 mW less the partitions) comes from 27 ``VDD``
bumps:

===========  =====  =======  =================================
rail         bumps  current  per bump
===========  =====  =======  =================================
``VDD_CMB``  24     283 mA   11.8 mA
``VDD``      27     91 mA    3.4 mA on average
``VSS``      51     374 mA   7.3 mA on average, 11.8 mA over a
                             partition
===========  =====  =======  =================================

The bumps of one net stand 70.7 um apart on the diagonal, so each feeds about
5,400 um2 over a partition, the area of a disc of radius b = 41 um. The M8
and M9 straps of one net, w wide at a pitch p, spread the current like a
sheet of resistance rho = R p / w, where R is the 0.4 ohm a square that
sign-off takes for both layers. A uniformly loaded disc fed at a contact of
radius a drops::

    dV = rho I / (2 pi) * (ln(b / a) - 1/2)

A pad over a strap feeds 16 um of it, which acts as a contact of a quarter
of its length, a = 4 um, so dV = 0.29 rho I. Half the top's share, 7 mV, is
left to M8 and M9, and the other half to M7, the vias and the uneven load
where a partition reaches 45 um beyond its outer bump columns. At 11.8 mA
this needs rho of at most 2.0 ohm, so p / w must not exceed 5. M8 and M9
allow at most 2.0 um of width and need 1.0 um of space beside a strap wider
than 1 um, so the straps are 2.0 um wide at 10 um a net, which gives 6.9 mV
(1.0%). Three straps, one of each net, take 8 um with their spaces, so a
group of three fits every 10 um, and since 10 um divides the bump pitch, a
group is centred under every bump column on M9 and over every bump row on
M8. Every pad then covers a strap of its own net, and the ``VSS`` and
``VDD_CMB`` pads also cover one of the next group. The grid that came before
(1.6 um straps at 15 um a net, fed at one point a bump, about a = 1 um)
gives 22.7 mV (3.2%) by the same formula.

Each partition's current leaves its M6 supply pins, which run across its
whole width every 5.4 um, through ``VDD_CMB`` and ``VSS`` straps on M7 at
the same 5.4 um pitch over the whole partition, 35 pairs in all. A strap
carries the current of a 5.4 um strip to the M8 strap of its net at most
5 um away, which drops about 0.1 mV.

Each FIFO register file takes its supply on 18 ``VDD`` and 18 ``VSS`` rails
on M4 across its width. At the west edge the core's M5 straps, 5.4 um
apart, reached them with 36 ``VDD`` vias a file, the files lay 32 to 41 um
from the nearest ``VDD`` bump, and sign-off read 27.1 mV (3.88%) at the
terminal of lane 1's file (run ``top_signoff_8``). Each file now has a grid
of its own. M5 straps 0.12 um wide every 0.54 um, ``VDD`` and ``VSS`` in
turn, cross every rail eight times a net, 144 vias a net and file. M6
straps 0.288 um wide and M7 straps 0.544 um wide, each 2.7 um a net, take
the current up, and the M7 straps, three pairs over the file's 8.36 um,
join every M8 strap that crosses the file. The V6 cuts stand 0.34 um by
0.08 um apart, six a crossing, and the V7 cuts 0.078 um apart as elsewhere
in the grid, for the deck's cut spacing. The bumps alternate, so the first
column's ``VDD`` bumps stand 100 um apart, at y = 10 and 110 um, and the
centres of the three files under the column lie 6, 39 and 29 um from them
along the column's ``VDD`` strap on M9. The files' straps take about 30% of
the M6 tracks over a file, 40% of M5 and 55% of M7.

=====  ====================  ==========  ==========  ==============================
layer  nets                  width (um)  pitch (um)  extent
=====  ====================  ==========  ==========  ==============================
M1/M2  ``VDD``, ``VSS``      rails       0.54        the top's rows
M5     ``VDD``, ``VSS``      0.12        5.4         the top
M6     ``VDD``, ``VSS``      0.288       5.4         the top
M7     ``VDD``, ``VSS``      0.544       10.8        the top outside the partitions
M7     ``VDD_CMB``, ``VSS``  0.544       5.4         over each partition
M5     ``VDD``, ``VSS``      0.12        1.08        over each FIFO register file
M6     ``VDD``, ``VSS``      0.288       2.7         over each FIFO register file
M7     ``VDD``, ``VSS``      0.544       2.7         over each FIFO register file
M8     ``VSS``, ``VDD``,     2.0         10 a net    the die, a group on every bump
       ``VDD_CMB``                                   row
M9     ``VSS``, ``VDD``,     2.0         10 a net    the die, a group under every
       ``VDD_CMB``                                   bump column
=====  ====================  ==========  ==========  ==============================

For the drop analysis each bump is fed at points 2 um apart along the middle
of every overlap of its pad with an M9 strap of its net.
``flow/scripts/bumps.tcl`` writes these points for the
sign-off configuration from the built grid. The grid is built on the placed
top in run ``top_grid_1``, and its drop is measured by sign-off's ``ir``
check once the top is routed, because the check extracts the workload's
parasitics from the routing.

The FIFO files' placement and grid were judged on the placed top with
OpenROAD's own solver, the files at their Liberty power (run
``top_grid_3``). The worst drop fell from 21.4 mV (3.06%) to 12.0 mV
(1.71%) on ``VDD`` and from 20.0 mV (2.86%) to 10.4 mV (1.49%) on ``VSS``,
still at the files' terminals. These are estimates, and sign-off's ``ir``
check on the routed top decides.

RTL freeze
----------

The RTL is frozen at commit 18e48e4. Its last two changes came from layout
runs: the context load registered at the partition's pins (the context
words' clock-gate enables missed setup by 110.8 ps after the partition was
routed) and the distributor's stop flag registered (84 ps short at the top's
placement with the routed partition's views). From here on, every change to
the RTL names the report, review finding or failing test that calls for it.

One change followed the freeze. The clamps took ``isolate & ~test_mode``,
formed in each partition's link, while the power intent named the
sequencer's ``isolate`` register as the isolation signal, so the clamp
trace could not show that the named net enables the clamps. The sequencer
now forms the enable once, as ``clamp_enable``, every clamp takes it, and
the power intent names ``u_sequencer/clamp_enable``.

The floorplan gives a die of 840 x 280 um, 235,200 um2, with each partition
on a 190 x 170 um outline (32,300 um2), sized for 53% utilization of its
core outside the macros and their halos. The die area joins the
specification's limits with this figure.
