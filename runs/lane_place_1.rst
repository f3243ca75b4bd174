Partition placement 1
=====================

The partition was synthesized from commit a7d4727 and placed on the outline
that its measured size gives (190 x 170 um, banks along the north edge as two
face-to-face pairs). Global placement was timing driven, with the resizer's
repair inside it, then legalized. Vt classes were LVT and RVT only.

Synthesis gave 83,138 cells, of which 10,345 flip-flops became scan
flip-flops in four chains of 2,586 or 2,587. After placement and repair the
partition held 79,178 cells (65% LVT, 0% SLVT) at 56% utilization, hold
slack +26.3 ps with ideal clocks.

Setup missed by 268.6 ps. The worst twenty endpoints all started at the
``in_stall`` port::

    565.0  565.0 ^ input external delay
      4.7  569.7 ^ in_stall (in)
     ...
     61.7 1130.8 ^ u_bank_port/g_bank[1].u_bank/_467_/Y (AO21x1_ASAP7_75t_R)
      0.7 1131.6 ^ u_bank_port/g_bank[1].u_bank/u_macro/ce_in (fakeram_256x128)
                 -268.6   slack (VIOLATED)

The stall came through the port with the channel's 565 ps already spent and
then fed the pipeline clock gate, the bank enables and the output register
enables combinationally. Register-to-register paths met with +29.8 ps, the
worst in the correlator's differential adder.

Fix: the partition registers ``in_stall`` at its pin, and the top sends the
stall one cycle earlier, so every consumer still freezes in the same cycle.
All eleven bench runs still pass with the change (commit 0c30ccf).

=====================  ==============  ==================
figure                 before          after
=====================  ==============  ==================
worst setup slack      -268.6 ps       -140.4 ps (lane_place_2)
worst path             in_stall port   rpt_sel port
=====================  ==============  ==================

Not checked in this run: clock tree, routing, hold at the fast corner.
