Interface
=========

You drive the combiner through four ingress lanes and read it on one egress
stream. Configuration travels in packets on lane 0, and the results carry
their own labels, so the block has no register bus. This page gives every
port, packet and field, and what happens where two requests meet on one
address or resource. The behaviour behind it is in the specification.

Top ports
---------

==========================  =====  =====  ========  ========================================
port                        dir    width  clock     meaning
==========================  =====  =====  ========  ========================================
``clk_core``                in     1                core clock, 1.0625 GHz
``clk_fe``                  in     1                front-end clock, 983.04 MHz
``rst_core_n``              in     1      async     core reset, active low
``rst_fe_n``                in     1      async     front-end reset, active low
``s_axis_lN_tdata``         in     64     clk_fe    one subcarrier of both ports (N = 0 to 3)
``s_axis_lN_tvalid``        in     1      clk_fe    beat valid
``s_axis_lN_tready``        out    1      clk_fe    beat accepted
``s_axis_lN_tlast``         in     1      clk_fe    last beat of a configuration packet
``s_axis_lN_tuser``         in     3      clk_fe    beat flags
``m_axis_tdata``            out    256    clk_core  one subcarrier of each lane
``m_axis_tkeep``            out    32     clk_core  all ones
``m_axis_tvalid``           out    1      clk_core  beat valid
``m_axis_tready``           in     1      clk_core  beat accepted
``m_axis_tlast``            out    1      clk_core  last subcarrier of a row
``m_axis_tuser``            out    29     clk_core  beat label and error flags
``pwr_sleep_req``           in     1      clk_core  request to power the partitions down
``pwr_sleep_ack``           out    1      clk_core  partitions isolated, ``VDD_CMB`` may go off
``test_mode``               in     1      static    test access
``scan_en``                 in     1      static    scan shift
``scan_in``                 in     19     shift     chain inputs
``scan_out``                out    19     shift     chain outputs, held low while ``test_mode`` is low
``bist_start``              in     1      async     a rising edge starts BIST
``bist_done``               out    1      clk_core  BIST finished
``bist_fail``               out    1      clk_core  some macro failed BIST
==========================  =====  =====  ========  ========================================

``tdata`` of an ingress data beat holds port 0 I in bits 15:0, port 0 Q in
31:16, port 1 I in 47:32 and port 1 Q in 63:48, as 16-bit two's complement
numbers. ``m_axis_tdata`` holds lane 0's result in bits 63:0, lane 1's in
127:64 and so on, each in the same layout, so beat ``j`` of a row carries carrier
subcarriers ``4j`` to ``4j + 3``.

Ingress flags
-------------

=====  ==============  =========================================================
bit    name            meaning
=====  ==============  =========================================================
0      ``sym_start``   first subcarrier of a symbol
1      ``slot_start``  first subcarrier of symbol 0 of a slot (``sym_start`` too)
2      ``cfg``         configuration beat
=====  ==============  =========================================================

``tlast`` is read on configuration beats only. Data beats of all four lanes
must carry the same ``sym_start`` and ``slot_start`` in the same positions, and a
symbol must hold at least three subcarriers a lane.

Egress label
------------

=======  ==================  ====================================================
bits     name                meaning
=======  ==================  ====================================================
0        ``kind``            0 combined data symbol, 1 joint channel estimate
4:1      ``symbol``          symbol index in the slot (the last DMRS symbol for 1)
14:5     ``subcarrier``      lane subcarrier index ``j``
22:15    ``entry``           allocation entry
28:23    ``errors``          sticky error flags as they stood at the start of the slot
=======  ==================  ====================================================

``m_axis_tlast`` marks the beat with ``j = j1``, the last of the context's row.
The output beats leave in the order of their ingress beats.

Error flags
-----------

===  ==================  ============================================================
bit  name                set when
===  ==================  ============================================================
0    ``cfg_wrong_lane``  a configuration beat arrives on lane 1, 2 or 3
1    ``cfg_malformed``   a packet has an unknown type, a wrong length, or is cut by a
                         data beat
2    ``alloc_overflow``  more than ``ALLOCS`` entries are active in one slot
3    ``lane_misalign``   the lane heads disagree in ``sym_start`` or ``slot_start``
4    ``alloc_range``     an ``ALLOC`` packet is rejected (see the specification)
5    ``bundle_lost``     a bundle is dropped before its end, by a sleep or because
                         its entry was active in mid-bundle without having started
===  ==================  ============================================================

The flags are sticky and are cleared by reset and by a ``CLEAR`` packet. A
``CLEAR`` acts at its place in the lane streams: it clears every flag event
whose beat comes before it and none whose beat comes after it, whatever the
cycle timing. The specification (Configuration timing) places each event in
the streams and gives the slot whose output beats show it.

Configuration packets
---------------------

Every beat of a packet has ``cfg`` set, and its last beat has ``tlast``. The
first beat is the header, with the type in bits 63:60 and the entry in bits
59:52.

====  ===========  =====  =============================================================
type  name         beats  content
====  ===========  =====  =============================================================
1     ``ALLOC``    2      beat 1 is the allocation word, written to the entry; the
                          entry becomes valid and not started
2     ``STATE``    3      beats 1 and 2 are loop state bits 63:0 and 127:64
3     ``GAINS``    1      header bits 15:0 are ``kt``, ``kr``, ``kf``, ``kp``, four bits
                          each from the top down
4     ``RELEASE``  1      the entry becomes invalid
5     ``SLOTNUM``  1      header bits 9:0 number the next slot start
6     ``CLEAR``    1      the error flags are cleared
====  ===========  =====  =============================================================

Allocation word:

=======  ==============  =========================================================
bits     field           meaning
=======  ==============  =========================================================
8:0      ``prb_first``   first resource block
17:9     ``prb_count``   ``P``, resource blocks
22:18    ``length_m1``   ``L - 1``, bundle length in slots
32:23    ``start``       slot number of the first pass
46:33    ``dmrs``        bit ``n`` set for a DMRS symbol ``n``
56:47    ``base``        ``B``, first bank word
63:57                    ignored
=======  ==============  =========================================================

Loop state word, each field two's complement where it is signed:

=======  =========  ==================================================
bits     field      meaning
=======  =========  ==================================================
23:0     ``theta``  phase at symbol 0 and subcarrier 0 of the next slot
47:24    ``f``      phase step per symbol
71:48    ``r``      change of ``f`` per slot
95:72    ``rho``    phase step per carrier subcarrier
127:96              stored and ignored
=======  =========  ==================================================

Where requests meet
-------------------

=============================  ===================================================
resource                       outcome
=============================  ===================================================
one bank word, two beats       stream order: each beat sees every earlier update
one subcarrier, two contexts   the lower context index takes the beat
one entry, packet and pass     packets are written between passes, so a packet
                               before slot ``S``'s start is seen by the pass of
                               ``S``, a later one by the next pass
one entry, report and rewrite  the report of a rewritten entry is dropped
one entry, two packets         the later packet in lane 0's stream wins
loop state, packet and pass    as for the entry; a ``STATE`` packet is never lost
more than ``ALLOCS`` entries   the lowest entries get contexts, ``alloc_overflow``
FIFO and a reset               see the reset table of the specification
configuration and traffic      a configuration beat costs lanes 1 to 3 a cycle
BIST and sleep                 the one that starts first finishes
=============================  ===================================================

Partition ports
---------------

The partition ``combiner_lane`` is driven only by the top. All signal pins are
on its south edge on M5. Every input comes from a flip-flop in the top and every
output leaves from a flip-flop, and each output crosses one clamp.

====================  =====  =====  ===================================================
port                  dir    width  meaning
====================  =====  =====  ===================================================
``clk_core``          in     1      gated core clock
``rst_core_n``        in     1      synchronous reset, active low
``lane_id``           in     2      lane number, tied off in the top; registered at the pin
``in_valid``          in     1      beat valid
``in_data``           in     64     samples, as ``tdata``
``in_sym``            in     4      symbol index
``in_sc``             in     10     lane subcarrier index
``in_slot_start``     in     1      first beat of a slot
``in_set``            in     1      context set of the beat
``in_stall``          in     1      freeze from the next cycle; registered at the pin
``ctx_valid``         in     1      context word valid
``ctx_set``           in     1      context set
``ctx_index``         in     4      context number
``ctx_word``          in     2      word 0, 1 or 2, or 3 to clear the whole set
``ctx_data``          in     64     context word
``rpt_sel``           in     6      set (bit 5), kind (bit 4, 1 differential), context
``rpt_valid``         out    1      one-cycle pulse: the sums of set ``rpt_set`` are final
``rpt_set``           out    1      set whose sums are final
``rpt_data``          out    81     ``ref`` (80), Q (79:40) and I (39:0) two cycles after
                                    ``rpt_sel``
``out_valid``         out    1      one-cycle pulse for each result beat
``out_data``          out    64     result samples
``out_user``          out    25     context set (24), ``last`` (23) and label bits 22:0 of
                                    the egress label
``pwr_idle``          out    1      no beat in the pipeline and no write pending
``bist_start``        in     1      one-cycle pulse starts March C- on the banks a cycle later
``bist_done``         out    1      March C- finished
``bist_fail``         out    1      some bank failed
``test_mode``         in     1      test access
``scan_en``           in     1      scan shift
``scan_in``           in     4      chain inputs
``scan_out``          out    4      chain outputs
====================  =====  =====  ===================================================

Context words, loaded one at a time. Word 2 makes the context valid.

=====  =======  ============  ===================================================
word   bits     field         meaning
=====  =======  ============  ===================================================
0      23:0     ``theta``     slot phase
0      47:24    ``f``         phase step per symbol
0      55:48    ``entry``     allocation entry
0      58:56    ``sd``        data shift ``ceil(log2 L)``
0      61:59    ``se``        joint-estimate shift ``ceil(log2(L * D))``
0      62       ``first``     first pass
0      63       ``final``     final pass
1      23:0     ``rho``       ramp per carrier subcarrier
1      33:24    ``j0``        first lane subcarrier
1      43:34    ``j1``        last lane subcarrier
1      57:44    ``dmrs``      DMRS symbol mask
2      9:0      ``base``      first bank word
2      19:10    ``je_base``   first word of the joint-estimate row, ``B + (14 - D) * W``
2      29:20    ``width``     ``W``, words a row
=====  =======  ============  ===================================================

Unused bits are sent as zero and ignored. A context word may be loaded only into
the set that no beat in the partition uses, which the scheduler ensures by
loading during the slot before.
