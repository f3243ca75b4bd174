Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. The table keeps each fault that was shown
with a failing case, the fix now in the specification, and the test or run that
covers it. Findings R1 to R18 come from the first review of the plan, and
findings S1 to S6 from a second one. Findings C1 to C9 come from a review of
the clock distribution, in which the trunk and the budgets were recomputed
from the Liberty tables and the flow's wire figures. Findings F1 to F6 come
from a review of the FIFO register files' new place and grid, the region of
the link stages and the second stitch of the top's scan chains, and their fix
column gives the change that the specification still needs. Findings D1 to D7
come from cases worked against the RTL of release 1.0, and findings D8 to D11
from cases worked against the RTL that mended them. Their fix column gives
the change now in the RTL and the specification. Bench runs are
named as in the testbench (``+test=NAME``).

=====  ===============================================  ========  =================================================  ====================================
case   failing case                                     severity  fix                                                covered by
=====  ===============================================  ========  =================================================  ====================================
R1     ``tlast`` and ``tuser`` have no room in the      serious   flag array beside each FIFO macro under the same   run ``config``
       64-bit FIFO macro, so a lane-0 configuration               Gray pointers, with a head prefetch register
       beat looks like data
R2     full-scale input rotated by 45 degrees gives     serious   derotator and every add saturate, joint estimate   run ``bundles`` (L = 4 and 32,
       46,340, and a joint estimate of L = 4, D = 2               shifted by ``ceil(log2(L * D))``                   D = 2 and 3)
       reaches 65,528
R3     one PRB with double-symbol DMRS overwrites the   serious   symbols start on word boundaries, first touch      run ``bundles`` (one PRB, L = 4)
       shared words on its first pass                             decided per word, joint estimate streamed after
                                                                  the last DMRS symbol
R4     loading contexts at slot start costs 4 to 17     serious   two context sets, preloaded in the previous slot,  run ``workload`` (window across slot
       cycles a slot, 3.98 subcarriers a cycle                    selected by a set bit on every beat                boundaries)
R5     eight 1-PRB contexts in one bank exceed its      serious   words interleaved over the four banks              run ``workload``, bank schedule check
       port
R6     a stall from ``m_axis_tready`` deadlocks with    serious   stall raised from the merge buffer's free space    run ``backpressure`` (slave waits for
       a slave that waits for TVALID                                                                                 TVALID, sleep under it)
R7     the stall reaches the lanes in different         serious   equal stall latency through delay registers,       run ``backpressure``
       cycles and the merge packs mismatched beats                equal stages, buffer of the round trip plus two
R8     the wake reset misses flip-flops behind closed   serious   clock gates open during reset, stall ignored in    run ``sleep`` (wake with
       stall gates                                                reset                                              ``m_axis_tready`` low)
R9     transfers complete on the edge at which a        serious   ready and valid gated by the synchronized reset    runs ``reset_fe`` and ``reset_core``
       reset takes effect                                         of the logic behind them
R10    what survives a sleep request depends on FIFO    serious   finish the slot, stop at its boundary, wait a      run ``sleep`` (with and without a
       occupancy                                                  fixed count before sampling ``pwr_idle``           back-pressure episode)
R11    a configuration beat on lane 2 hangs the         serious   every head classified, wrong-lane beats dropped    run ``errors``
       distributor, a cut packet joins the next                   with a flag, packets committed only at ``tlast``
R12    the kit's SRAM models OR each write into the     serious   own models of the three macros, named for          run ``bist``, gate simulation
       old word                                                   sign-off and used in every own simulation
R13    the allocation table reads as all ones after     serious   valid bits in 256 reset flip-flops                 gate simulation from all ones
       power-up
R14    a clamped ``bist_done`` of 0 hangs BIST, a       minor     ``bist_done`` and ``bist_fail`` clamp to 1, BIST   run ``bist`` (start while asleep)
       clamped ``bist_fail`` of 0 passes                          and sleep exclude each other
R15    two 84 um banks do not stack in a 117 um         serious   one row of two face-to-face pairs (MY and R0)      partition floorplan, CI floorplan
       partition, and side by side their pins face                                                                   check
       a bank's back
R16    the top's share of the drop was too small        serious   0.4% in the partition and 2.0% in the top, three   early IR check of the top grid, then
       (2.9 to 4.3% against 1.8%)                                 bump rows over each partition, wide M8 and M9      sign-off ``ir`` at both levels
R17    the partition tree needs 230 to 260 ps, and      minor     trunk 280, gate 40, partition 230, margin 45 ps,   first clock tree at both levels, skew
       port registers must sit within 47 ps                       port registers within 30 ps of their mean          script
R18    the correlator stood before the bank read but    minor     correlator on the accumulator's read data after    run ``bundles`` (the R3 case)
       needs the running estimate                                 forwarding
S1     odd-width contexts make a bank read and write    serious   write-back in the first cycle in which its bank    bank schedule check over widths and
       in one cycle                                               has no read, at most five cycles after the read,   base banks, run ``workload``
                                                                  with forwarding from pending writes
S2     a reset of one domain leaves the lanes offset    serious   each lane discards its data beats up to the slot   run ``realign``
       by the configuration beats of lane 0                       start at which it resumes (its next one, or after
                                                                  a flush the one that D2 gives), then all four
                                                                  start together
S3     a core reset during sleep releases isolation     serious   the sequencer's reset state is ``SLEEP`` with      run ``reset_core`` (reset while
       of unpowered partitions                                    ``pwr_sleep_ack`` high, left only by a wake        asleep)
S4     whether a packet reaches the next slot depends   serious   packets written only between passes, slot start    run ``config``
       on cycle timing, and a new UE inherits the old             held until the queue has drained, report of a
       UE's frequency                                             rewritten entry dropped
S5     the first slot of a bundle feeds a false phase   serious   first touches excluded from the sums, a reference  run ``loop``
       error of about 100 degrees to the loop                     flag in every report, no update without one
S6     an asynchronously asserted reset changes         serious   every reset synchronized on assertion and          runs ``reset_fe`` and
       ``s_axis_*_tready`` and ``m_axis_tvalid`` at               release, ports closed on a clock edge              ``reset_core``, sign-off
       any time in a running domain                                                                                  ``crossings``
C1     port budgets read from the clock pin leave       minor     port delays are set against the clock's mean       sign-off ``timing`` with the built
       egress 40 to 70 ps and ``pwr_sleep_ack`` 140               arrival at the registers, which follows the tree   tree, at both levels
       to 170 ps short once the registers sit about
       500 ps after the pin
C2     the trunk at its own slews and tap loads takes   risk      the trunk is measured after every tree and the     clock arrival report of each top
       290 to 316 ps and the gate 28 ps, 317 to 344               partition's tree kept under 230 ps                 tree (runs ``top_cts_*``)
       ps against 320 ps
C3     the flow estimates clock wires at 51 ohm/um      risk      taps are balanced again on the global routes and   clock arrival after global route and
       before routing, eight times a wide M7 wire,                judged on sign-off's extraction                    in sign-off
       so delay chains tuned on it are off
C4     the gate reaches the partition pin in 35 ps      minor     the partition's first buffer stands near its       partition tree report, clock-pin
       only with the partition's first buffer within              clock pin                                          slew at TT
       about 30 um of the pin
C5     balanced at SS only, the taps near the pin run   risk      hold repaired at the fast corner after the tree,   flat timing at FF in ``func`` and
       early at FF, and link-to-partition hold reads              with the partitions' fast views                    ``scan_shift`` after routing
       about -20 ps there
C6     the enable gap is gate plus partition latency,   minor     the arithmetic corrected, the path stays single    sign-off ``timing`` of the gate
       up to 270 ps, not 230; a late enable slips one             cycle and the gate is latch based                  enables at SS and FF
       cycle
C7     "every clock gate passes its clock during        minor     the partition's own gate is named as the           run ``sleep``, gate simulation of
       reset" contradicts ``SLEEP``, where the                    exception, closed in ``SLEEP`` and open in         the power sequence
       partition is in reset with its gate closed                 ``WAKE``
C8     the port-register window holds at SS by          risk      port registers judged at SS and FF                 port-register arrival report at SS
       construction but can spread 20 to 33 ps at FF                                                                 and FF
C9     the corners of the clock limits and the clock    minor     insertion and skew at SS, port registers at SS     sign-off limits of both levels
       slew limit were not given                                  and FF, clock-pin slew 60 ps at TT
F1     run ``top_grid_3`` takes the files at their      risk      the estimate repeated with 1.0 mW a file at the    sign-off ``ir`` on the routed top.
       Liberty power, not the 1.0 mW of a 64x64 macro             load that sign-off uses, and the load and limit    No estimate at 1.0 mW a file exists
       that the Power grid section sets, and gives no             given beside every drop figure                     yet
       load. On the old placement it read 21.4 mV
       where sign-off read 27.1 mV, a ratio of 1.27.
       If the gap is the solver's, the 12.0 mV
       estimate stands for 15.2 mV (2.17%) at
       sign-off, over the top's 14 mV. If it is the
       1.25 load factor, the run's figures are held to
       the wrong limit
F2     lane 1's file, the worst, moves from 41 to       minor     the files kept at the core's west edge with their  none yet. A ``top_grid`` run of the
       39 um from its ``VDD`` bump and lane 2's from              own grid, unless a run shows that the move is      file grid at the old place would
       32 to 29 um. By the sheet formula of the Power             needed                                             separate the two
       grid section, a file's 1.43 mA drops about 1 mV
       in M8 and M9 at either distance, so the fall to
       12.0 mV is the file grid's. The move still
       costs a 12.7 um strip without rows and puts the
       ingress wires over the files
F3     the 12.7 um strip and lane 3's 15.6 um channel   minor     lane 3's logic and buffers placed south of         none yet. The CI floorplan check
       are bounded by the same core edge and halo, so             y = 110 um and the ``clk_fe`` pin placed above     would need to hold every row to
       beside ``u_lane0`` (y = 110 to 127.4 um) the               y = 127.4 um, where rows reach the edge, both      14 um and find rows in front of
       channel holds 12.7 + 0.8 = 13.5 um of row,                 stated in the Floorplan section, and the gap       every file's pins
       under the 14 um a row needs. Lane 3's buffers              corrected
       then cannot stand east of its file there, and
       the buffer at the ``clk_fe`` pin that the Clock
       distribution section names cannot stand beside
       any file. The gap to ``u_lane0`` under the
       column is 0.8 um, not 0.9 um
F4     the grid table lays the top's M5 to M7 straps    minor     the top's M5 to M7 straps stopped at each file's   sign-off DRC and LVS of the top
       over the whole top and each file's own straps              halo, or their alignment with the file's pattern
       over the file, and does not say that the top's             stated, and the track shares given with every
       stop at a file. They ran over the files before             strap over a file
       (36 vias a file). Where both stand, a top strap
       every 5.4 um falls inside the file's 0.54 um
       pattern of alternating nets and lies on a strap
       of its own net or crowds one of the other, and
       the shares of 30, 40 and 55% leave it out (M6
       is about 44% taken with it)
F5     the memory channel was widened because a row     minor     each file's east halo widened by whole sites       sign-off ``ir`` of the top. A halo
       that ends under an M5 strap pair gets no via               until its edge keeps 0.2 um clear of the pairs,    rule in the CI floorplan check would
       stacks from it, but the three files' east halo             as for the memories                                find it at placement
       edges, which bound the rows of the FIFO logic
       and the ingress buffers, are fixed by the bump
       column, and nothing keeps them clear of a pair
F6     the top's chains are stitched again after        minor     the stitch reorders only inside each of the top's  the scan shift simulation through
       placement with no stated rule. A FIFO's                    three chains and keeps their ports, and the Test   every chain on the final netlist,
       ``clk_fe`` write logic and ``clk_core`` read               section says so                                    and the CI check of the chains
       logic stand together east of its file, so a
       stitch by position alone can join the two
       domains, and it can move flip-flops between the
       two ``clk_core`` chains. The 19 chains of the
       Test section and their ports are not said to
       hold
D1     a lone reset of about one cycle (a               serious   every lone reset and BIST start runs one flush     runs ``reset_core`` and ``reset_fe``
       ``rst_core_n`` of 941 ps between two ``clk_fe``            handshake round between the FIFO sides, and a      (timed pulses), proof
       edges, a one-cycle ``rst_fe_n``) resets one                pointer is cleared only while the other domain     ``fifo_reset_overlap``
       half of each FIFO, which then hands out old                holds its synchronizer of it in reset
       words or stops
D2     lanes skewed across a slot start when a flush    serious   each FIFO counts the slot starts taken at its      runs ``reset_fe``, ``bist`` and
       comes resume a slot apart, because a slot start            pin, and after a flush every lane resumes at the   ``realign`` (skewed lanes)
       carries no number                                          first slot start that no lane had taken
D3     a ``CLEAR`` acts when it leaves the packet       serious   a ``CLEAR`` acts at its commit, and late events    run ``errors`` (stream-order pairs,
       queue and the range rejection one cycle late,              that a ``CLEAR`` has overtaken are dropped         position sweep)
       so the flags depend on cycle timing
D4     result beats held by a long egress stall take    serious   each beat stores its slot's flags as it enters     run ``backpressure`` (held beats)
       the flags of a later slot of the same set                  the egress buffer
D5     a sleep drops bundles without ``bundle_lost``,   serious   entering ``SLEEP`` invalidates every bundle in     run ``sleep``
       and one runs again when the slot count comes               progress, preloaded final passes included, and
       round                                                      sets ``bundle_lost``
D6     with ``ALLOCS`` above 8 the partitions keep 8    serious   both levels read ``ALLOCS`` from one package       ``make bench-allocs`` (``ALLOCS`` =
       contexts and the extra contexts lose every beat                                                               10)
D7     a symbol that ends inside an allocation gives    serious   the write-back queue takes the add stage's sum as  bank schedule check with cut rows
       three reads of one bank in a row, and a                    a fourth slot, so a write-back has the cycles two  and short symbols, run
       write-back misses its five cycles                          to five after its read                             ``short_symbols``
D8     after a flush that finds the lanes skewed        serious   each lane's first data beat after a flush shows    runs ``realign`` and ``bist``
       across a slot start, a source that starts all              whether the source went on (skip counts) or        (fresh streams after skewed lanes)
       four lanes afresh gets them a slot apart                   started afresh (every lane resumes at its head)
D9     a word that a bundle's first pass does not       serious   a touch mark for each bank word, cleared over      run ``short_symbols``, bank schedule
       reach is later read as it stood                            each first-pass region at its slot start,          check with first touches in any pass
                                                                  decides the first touch in any pass
D10    a one-period ``rst_core_n`` during BIST's FIFO   serious   the FIFO backgrounds cross in a return-to-zero     run ``bist`` (voided runs), proof
       pass leaves the BIST handshake stale, and the              handshake that both domains leave at rest after    ``bist_fifo_handshake``
       next BIST fails                                            a lone reset of either pin
D11    a ``rst_core_n`` pulse that only ``clk_fe``      serious   such a pulse asks for a flush round as a lone      run ``reset_core`` (timed pulses),
       samples drops the beats in the ingress input               ``rst_fe_n`` does                                  proof ``fifo_reset_overlap``
       registers
=====  ===============================================  ========  =================================================  ====================================
