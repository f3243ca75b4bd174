Top clock trees 3 to 8
======================

The top of commit 18e48e4 (the distributor's stop flag registered) was
placed in ``build/s7`` with the routed partition views of ``lane_route_1``:
-31.2 ps of setup at placement, on the FIFO head into the parser's input
register (run ``top_place_4``). Clock tree stages were then tried on
that placement, each judged on the tree's own figures before repair, since
setup repair cannot mend skew. All missed the specification's spread. The
register figures are the stage's own report, after the buffers that delay
the top's registers to the partitions' mean.

=============  ==========  =========================  ==========  ===============
run            gates       tree of the gates          partition   top registers
                                                      pins (ps)   (ps, slow, with
                                                                  the balancing
                                                                  buffers)
=============  ==========  =========================  ==========  ===============
``top_cts_3``  cloned to   tree builder's own         441 to 899  896 to 1220
               64 a group
``top_cts_4``  cloned to   taken off, hung above the  558 to 560  752 to 1150
               32          nearest leaf
``top_cts_5``  cloned to   as 4, at most 16 loads     558 to 560  706 to 1250
               32          a net
``top_cts_6``  cloned to   hung on the nearest leaf,  558 to 560  704 to 1310
               32          two a leaf
``top_cts_7``  cloned to   tree builder's own         560 to 562  827 to 1152
               64
=============  ==========  =========================  ==========  ===============

What each showed, from the clock arrival probe
(``flow/scripts/probe_tree.tcl`` on the stage's ``cts_tree`` database: the
spread by instance and the path from the pin to each latest register):

* ``top_cts_3``: the tree builder puts the 132 gate clock pins on a tree of
  their own ("for macros", seven buffers deep, 893 um of average sink wire)
  apart from the 4,742 registers, and balances the two coarsely. The
  partitions' gates stood where their enables' logic put them: the gate of
  ``u_lane0`` sat at x = 315 um and drove the 200 um to the partition's pin
  alone, 350 ps after the inner partitions.
* ``top_cts_4``: with the gates hung above the nearest leaf, the west
  FIFOs' 68 gate pins landed on one net, and its branch came 200 ps late.
* ``top_cts_5``: with at most 16 loads a net, a merge gate at the east edge
  found room only 240 um away, 550 ps late.
* ``top_cts_6``: with two gates a leaf, the east leaves filled up and some
  gates reached 409 um.
* ``top_cts_7``: the tree builder's own handling of the gates, with each
  partition's gate moved beside its partition's clock pin. The partition
  pins now meet within 2 ps. The latest top registers (1,013 ps before the
  balancing buffers) hang on a leaf net at x = 84 um that reaches registers
  at x = 257 um through two long-wire buffers; the tree's root stands in
  the middle of the die, 270 ps of wire buffers from the pin, and each
  H-tree branch is a chain of BUFx16f 45 um apart.

A variant of ``top_cts_7`` with macro clustering of 30 sinks and 80 um
gave 824 to 1,165 ps, no better, and was stopped. Its timing repair then
stopped on RSZ-0060 (the hold repair's buffer limit) at -271.7 ps of hold,
on scan inputs whose neighbours in the chain are clocked 300 ps apart.

Three tree-builder settings were then tried side by side on the same
placement (``FLOW_CTS_ARGS``, tree figures only, ``FLOW_CTS_TREE_ONLY=1``):

============================================================  ==================  =========
options                                                       top registers (ps)  tree hold
============================================================  ==================  =========
no long-wire repair (``top_cts_8a``)                          808 to 1,236        -454.2 ps
clusters of 20 sinks and 40 um (``top_cts_8b``) 827 to 1,018                      -203.1 ps
clusters of 50 um, buffers 100 um apart                       823 to 1,016        -161.5 ps
(``top_cts_8``)
============================================================  ==================  =========

``top_cts_8``'s options are now the stage's. Its worst setup before repair
(-748.6 ps) was the stall register's net into the link and distributor
gates' enables, not yet buffered (a 430 ps wire into an ICG enable whose
setup then took 227 ps), which the repair that follows takes up. Its spread
of 193 ps and the 893 ps of insertion remain over the specification's
100 ps and 595 ps. The options that these runs added stay in
``flow/pusch_combiner/cts.tcl`` and ``flow/scripts/gates.tcl``
(``FLOW_DETACH_GATES``, ``FLOW_CTS_ARGS``, ``FLOW_CTS_TREE_ONLY``).

The same cloning in the partition (``lane_cts_2``, the pipeline gate's
5,011 registers cloned to 31 gates of 160) gave 369.7 ps of insertion
against 380 ps uncloned and -488.4 ps of setup at the tree against -54.5 ps
uncloned, so the partition keeps one pipeline gate.
