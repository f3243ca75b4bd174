Top route 9
===========

``top_route_9`` is the top built by ``make FLOW_OUT=build/flow_n top-final``
on the partition of ``lane_eco_6``, with three changes over ``top_route_8``
(commits e1c88db and 4557b3d, eight threads):

* three FIFO register files stand under the first bump column with a grid
  of their own (``top_grid_3``), and the strip west of them is blocked;
* the link stage blocks are clamped below the 20 um band under the
  partitions that the trunk and the tap gates take (``top_clock_trace``),
  and the scan chains are stitched again once the blocks stand;
* memory clock buffers hang on register leaves only.

Placement
---------

Every link block was clamped, to y = 84.7 to 84.9 um. The second stitch cut
the longest scan hop from 588.1 um to 331 um or less, and most hops between
links went::

    global: scan chain 16 on clk_core before, 4761 flops, hops 74002 um, longest 588.1 um
    global: link 3 stage out, 90 registers held at (790.1, 84.9) um, clamped from y = 119.2 um
    place: worst setup slack -35.2 ps

Tree
----

The first tree (``top_cts_k``) read -113.0 ps after repair, from
``u_bist/busy`` into the address of ``g_ingress[3]``'s file. The file's
read clock hung on ``core_trunk_1``, 102 ps into the trunk, while its
registers' clock arrived at 612 ps::

    memory_clock_buffer_7/A (BUFx12_ASAP7_75t_SL)     fed from core_trunk_buffer_1/Y
    -113.0   slack (VIOLATED)

The tree stage picks the net above the nearest register leaf for each
memory clock pin, and counted a trunk net as a leaf because clock gates
hang on it. With the files under the trunk's first run, that net was the
nearest. The stage now leaves out the trunk's repeaters and counts only
registers as a leaf's loads. The tree of ``top_cts_l`` then read -28.5 ps
(the rest on scan inputs into the partitions), and its route was started
again from there.

Routing
-------

=====================  =====================  =====================
figure                 ``top_route_8``        ``top_route_9``
=====================  =====================  =====================
placement setup        -24.1 ps               -35.2 ps
tree, repaired         -97.5 ps               -28.5 ps
GR repaired, SS        +1.3 ps                +1.7 ps
GR repaired, FF hold   -10.5 ps               +8.2 ps
detailed route         74 min, 0 DRC          59 min, 0 DRC
final setup SS         -52.2 ps               +13.3 ps
final hold FF          -63.1 ps               -12.6 ps
clk_core SS            587.6 to 733.3 ps      563.0 to 655.9 ps
clk_core SS mean       654.6 ps               588.7 ps
=====================  =====================  =====================

The final figures are the flow's own extraction. The clock's spread over
the top's registers fell from 145.7 to 92.9 ps, and its mean lies under
595 ps for the first time. Hold repair at global route stopped on its
buffer budget (RSZ-0060). The layout is pictured in
``pusch_combiner_route_9.png``.

Flat check
----------

The project's flat check (``make check-flat-timing CHECKS_STAGE=final``
with this layout's flow extraction and the partition of ``lane_eco_6``)
read at SS, before any ECO round::

    flat: FAIL clock clk_core: insertion 661.7 ps over 595 ps
    flat: FAIL clock clk_core: skew 111.0 ps over 100 ps
    flat: func         SS setup worst      2.9 ps  total        0.0 ps  PASS
    flat: func         SS hold  worst     12.4 ps  total        0.0 ps  PASS
    flat: scan_shift   SS hold  worst     -6.9 ps  total      -97.7 ps  FAIL

Against ``top_close_1`` (725.9 ps, 145.3 ps, port registers 32.1 ps from
their mean, ``func`` setup -1.9 ps), insertion fell by 64 ps and skew by
34 ps, and the port registers pass at SS. The FF corner had not finished
when this was written.

Not done
--------

Sign-off has not read this layout, and no ECO or closing round has run on
it. The IR drop of the new grid is known only from the own solver on the
placed top (``top_grid_3``). The floorplan check passed on the placed top
of ``top_grid_3``, not on this build's.
