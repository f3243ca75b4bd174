Top route 8
===========

``top_route_8`` is the top built by ``make top-final`` (commit ecdc792,
eight threads, in its own flow folder ``build/flow_m`` beside the partition
of ``lane_eco_6``) with one change to placement: each link's middle stages
are held as one block halfway along their path.

Cause
-----

In ``top_route_7`` the links' middle registers stood wherever the placer
left them on their chain. A register between a far source and a load held
at a partition pin costs the same wire anywhere on the segment, so
``g_link[3]``'s first stage spanned x 59 to 538 um and ``g_link[0]``'s
output stage 332 to 768 um. Both halves of those paths then missed setup
(-43.8 ps in ``top_signoff_7``), and the stage's clock gate drove leaves
of 150 um (``clknet_2_2__leaf_g_link[2].u_link/first_clock``, seven pins
over 154.5 um), which gave the 255 ps clock-pin slew at 26 pins.

The top's ``pin_registers.tcl`` now runs a placement by wirelength alone
after the interface cells are held at the pins, takes for each register of
a link's ``first_*``, ``out_*`` and ``rpt_*`` stage the midpoint between
its source and the mean of its loads (through inverters and buffers, and
leaving out the scan chain's next flop), and holds the stage's registers
as one block at the median of those points through timing-driven
placement::

    global: link 3 stage first, 81 registers held at (374.3, 103.5) um
    global: link 0 stage out, 90 registers held at (488.4, 99.1) um
    global: link 3 stage out, 90 registers held at (791.5, 121.4) um

The last block's centre lies over ``u_lane3`` (its loads reach into the
merge's east margin), so detailed placement moved it out of the partition.

Result
------

===============================  ======================  =======================
figure (flow)                    ``top_route_7``         ``top_route_8``
===============================  ======================  =======================
placement WNS (ideal clocks)     -94.2 ps                -24.1 ps
tree, repaired (scan inputs)     -80.8 ps                -97.5 ps
tree, worst functional path      not read                -22.5 ps
clk_core at the tree (SS)        570.0 ps mean           571.4 ps mean
global route, repaired SS        -28.4 ps, hold -13.4    +1.3 ps, hold +23.3
global route, repaired FF hold   -18.7 ps                -10.5 ps
detailed route                   54 min, 0 markers       74 min, 0 markers
final setup SS                   -43.8 ps (-0.12 ns)     -52.2 ps (-0.17 ns)
final hold FF                    -34.4 ps                -63.1 ps
clk_core final (SS)              566.7 to 724.5 ps,      587.6 to 733.3 ps,
                                 mean 613.8              mean 654.6
slew pins over 320 ps (SS)       10                      71
===============================  ======================  =======================

The layout was better than ``top_route_7`` through global routing and worse
once routed and extracted, for three reasons read from its final reports:

* The worst setup path is a scan path, ``g_link[2].u_link/out_data[59]``
  into ``g_link[0].u_link/capture_out_data[55]`` (SI). Scan chains are
  stitched by location before placement, and the stage blocks moved their
  registers hundreds of microns from their chain neighbours afterwards.
  The scan hold misses and the slew pins on SI inputs (``u_stall``,
  ``rpt_data``) have the same cause.
* The clock arrives 41 ps later on average than in ``top_route_7`` after
  extraction (the tree's estimate was the same, 571.4 against 570.0 ps),
  and the worst hold path (-63.1 ps at FF) runs from the FIFO heads into
  the distributor's beat registers, which are clocked later than the
  heads. The routed clock nets were not traced further.
* ``g_ingress[3]``'s read-side nets and placement buffers carry most of the
  71 slew pins; they were not traced.

Not done
--------

The chains were not stitched again after the blocks were placed, which is
the fix for the first cause. Sign-off extracted the layout and timed it in
the same run (``--only parasitics``, run folder
``build/signoff/pusch_combiner_m_route``); its reports read the flow's
figures, -52.2 ps of setup at SS and -63.1 ps of hold at FF in ``func``.
No ECO round was run on it, and sign-off's other checks were not made.
