Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. The table keeps each fault that was shown
with a failing case, the fix now in the specification, and the test or run that
covers it. Findings R1 to R18 come from the first review of the plan, and
findings S1 to S6 from a second one. Bench runs are named as in the testbench
(``+test=NAME``).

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
S2     a reset of one domain leaves the lanes offset    serious   each lane discards its data beats up to its next   run ``realign``
       by the configuration beats of lane 0                       slot start, then all four start together
S3     a core reset during sleep releases isolation     serious   the sequencer's reset state is ``SLEEP`` with      run ``reset_core`` (reset while
       of unpowered partitions                                    ``pwr_sleep_ack`` high, left only by a wake        asleep)
S4     whether a packet reaches the next slot depends   serious   packets written only between passes, slot start    run ``config``
       on cycle timing, and a new UE inherits the old             held until the queue has drained, report of a
       UE's frequency                                             rewritten entry dropped
S5     the first slot of a bundle feeds a false phase   serious   first touches excluded from the sums, a reference  run ``loop``
       error of about 100 degrees to the loop                     flag in every report, no update without one
S6     an asynchronously asserted reset changes         serious   every reset synchronized on assertion and          runs ``reset_fe`` and
       ``s_axis_*_tready`` and ``m_axis_tvalid`` at                release, ports closed on a clock edge              ``reset_core``, sign-off
       any time in a running domain                                                                                  ``crossings``
=====  ===============================================  ========  =================================================  ====================================
