Partition clock tree trials (lane_cts_a to lane_cts_i)
======================================================

The partition was placed again at commit 2f7c0ca (setup -28.2 ps at
placement, ideal clocks) and its tree was built alone in eight trials on
copies of that placement, with ``FLOW_CTS_TREE_ONLY=1``. Insertion is the
flow's mean over the 10,427 register and bank clock pins at the slow corner,
on the placement's wire estimate (M5's resistance for every clock net).

The old tree in SLVT (trial a) read 322 ps. The probe of its latest pins
showed where it went::

    probe:   u_pipe_gate/u_icg       ICGx1_ASAP7_75t_SL    fanout   2     162 ps
    probe:   clkbuf_leaf_2_clk_core  BUFx16f_ASAP7_75t_SL  fanout   3     129 ps
    probe:   clkbuf_1_0__f_clk_core  BUFx24_ASAP7_75t_SL   fanout   3     105 ps
    probe:   clkbuf_0_clk_core       BUFx24_ASAP7_75t_SL   fanout   3      78 ps
    probe:   delaybuf_16 ... delaybuf_22, seven buffers padding the ungated tree

The pipeline gate's 5,011 registers hang five levels (167 ps) below the
gate, and the gate itself sits at a leaf of the gates' tree, three levels
below the pin. The tree builder pads every other branch to that depth with
chains of delay buffers. The clock pin's own driver, a ``BUFx2`` in the
constraints, cost about 50 ps before the first buffer.

The fixes: the pipeline gate is upsized to ``ICGx4`` and moved onto the
clock pin's net after the tree is built, and as many delay buffers come off
each padding chain as that gained; and the clock gates are clustered 20 to a
leaf over up to 150 um, which takes a level off the gates' tree. Trials c to
i (and the partition's tree of record, built after them) also drove the
clock pin from an ``ICGx3``, as the top does. Sign-off's port rule drives
every port, the clock included, from a ``BUFx2`` at most, so the
constraints went back to ``BUFx2`` after the tree was built, and the
routed partition's figure carries that driver again.

=====  ===================================================  ==============  ==========
trial  change                                               insertion (ps)  range (ps)
=====  ===================================================  ==============  ==========
a      SLVT tree and gates, else as ``lane_route_2``        322.1           304 to 378
b      leaf clusters of 20 over 50 um                       309.9           290 to 354
c      pipeline gate on the pin's net, 9 delay buffers off  250.2           217 to 317
e      as c, gates clustered 20 over 150 um                 238.8           216 to 296
f      as e, leaf clusters of 20 over 50 um                 242.4           222 to 274
g      as e, delay buffers taken off by rounding            235.1           216 to 277
h      as g, ``BUFx24`` leaf buffers                        238.1           220 to 284
i      as g, gates clustered 40 over 200 um                 240.7           213 to 276
=====  ===================================================  ==============  ==========

Trial g is the flow's setting. Its 235 ps is on M5's wire resistance. The
tree's upper nets route with double width and spacing on M5 and M6, which
the estimate does not credit, so the figure of record is the extracted one
after routing. Trial d stopped on the tree builder's CTS-0065 when the gate's
tree was built in a second call, and that approach was dropped.
