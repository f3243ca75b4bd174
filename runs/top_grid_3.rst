Top grid 3
==========

Sign-off read 3.88% of static drop on ``VDD`` at the top (run
``top_signoff_8``), against the top's share of 2.0%, with the worst node at
the terminal of lane 1's FIFO register file at the west edge. The study of
``top_grid_2`` found that the files gain most under the first bump column
with a grid of their own. This run builds that into the flow and judges it
on the placed top:

* The three files below the partitions stand centred under the bump column
  (x = 15.822 to 24.182 um). Lane 3's file stays at the core's west edge,
  since under the column its pins would face ``u_lane0`` 0.9 um away.
* Each file has M5 straps every 0.54 um, M6 and M7 straps at 2.7 um a net
  and a connection from M7 to M8. The grid's halo is 2 um east and west and
  2.2 um above and below, so the stacked files' areas meet.
* The 12.7 um strip west of the column is a placement blockage without
  rows, and the ingress pins' buffers stand east of the files.
* The loop state and allocation memories step apart by 9 and 8 sites, to a
  20.9 um channel, so that the rows at its ends reach the core's M5 strap
  pairs.

The figures are estimates of OpenROAD's own solver and no sign-off
verdict. The placed top has no clock tree, and a routed top read about 15%
more at the same node in ``top_grid_2``. The files draw their Liberty power
of 5.65 mW each, where sign-off's configuration takes 1.0 mW, and
``VDD_CMB`` carries no current, since the partition's typical view has no
power.

Runs
----

The top was built from commit ec2d595 with the new ``macros.tcl`` and
``pdn.tcl``, from floorplan to place on four threads, on the synthesized
netlist of ``top_place_8`` and the partition's views of the flow. pdngen
wrote no warning, where the grid before left out 134 via stacks from M2 to
M5 at the memory channel's ends (PDN-0195)::

    macros: g_ingress\[2\].u_fifo/u_regfile/u_macro MY at (15.822, 66.960)
    macros: g_ingress\[3\].u_fifo/u_regfile/u_macro MY at (1.080, 99.360)
    macros: u_scheduler/u_state/u_macro MY at (392.796, 2.160)
    macros: u_scheduler/u_alloc/u_macro R0 at (430.434, 2.160)
    macros: west strip x 1.080 to 13.822, y 1.080 to 96.960 blocked
    grid: removed 0 shapes under 0.044 um on M7
    place: 47782 cells, LVT 16807, RVT 30975, SLVT 0 (0.0% SLVT)
    place: worst setup slack -44.9 ps

With the 2 um halo on all four sides, pdngen stopped on PDN-0179 as in the
study. With no halo above and below, it stopped on a channel between lanes
1 and 2 (``Remaining channel (2.8080, 62.6320) - (35.7520, 66.8880) on M7
for nets: VDD``). Halos of 2.2 and 2.4 um all round and of 0 also built.
The grid keeps the placement halo of 2 um east and west, and 2.2 um above
and below closes the gaps between the files.

Each file under the column takes 144 ``VDD`` and 133 ``VSS`` vias from M4
to M5 (36 and 38 before), six V6 cuts at each M6 and M7 crossing and two
or three ``VDD`` via arrays from M8 to the column's M9 strap right above
it. The
drop was solved with the feed points of ``flow/scripts/bumps.tcl``, the TT
views and the solver's default activity, on this placed top and on the
placed top of ``top_place_8`` with the grid before:

===================================  ========================  ========================
figure                               before (``top_place_8``)  after (``top_grid_3``)
===================================  ========================  ========================
``VDD`` worst                        21.4 mV, 3.06%, lane 1's  12.0 mV, 1.71%, lane 2's
                                     file at (5.26, 48.48)     file at (20.00, 80.88)
``VSS`` worst                        20.0 mV, 2.86%, lane 0's  10.4 mV, 1.49%, lane 0's
                                     file at (5.26, 16.08)     file at (20.00, 16.08)
lanes 0 to 3's files, ``VDD`` mV     17.6, 21.4, 21.0, 15.5    4.7, 11.7, 12.0, 10.1
lanes 0 to 3's files, ``VSS`` mV     20.0, 15.7, 15.7, 16.6    10.4, 5.1, 5.5, 10.3
cells beside the files, ``VDD``      13.0 mV at (11.5, 59.7)   8.3 mV at (26.2, 61.8)
memory channel, ``VDD`` and ``VSS``  10.0 and 7.9 mV           8.1 and 5.3 mV
via stacks left out (PDN-0195)       134                       0
===================================  ========================  ========================

Lane 3's file, at the edge with its own grid, reads 10.1 and 10.3 mV,
under the share. The gain in the memory channel is partly the placement,
which differs between the two runs.

Checks
------

``check_power_grid`` found every net in one piece (PSM-0040), in 195 s
for ``VDD``, 202 s for ``VSS`` and 27 s for ``VDD_CMB``.

The floorplan check (``CHECK_LEVEL=pusch_combiner
CHECK_INPUT=build/flow_fifo/pusch_combiner/place.odb openroad -no_init
-exit scripts/check_floorplan.tcl``) passes every macro, halo, row and pin
item, with no cell in the blocked strip, and now also checks that each
file's pins face 10 um of open core. It fails on the scan chains, as it
does on the placed top of ``top_place_8`` before this change: the trace
stops at the chains' scan-out gates (``chain 16 forks or breaks after 4761
flops (0 scan loads)``, the same for chains 17 and 18).

Two bad floorplans were made from this one, each with one file and its
halo moved. The check fails on each, besides the cells now under the
halo::

    check: FAIL FIFO g_ingress\[3\].u_fifo/u_regfile/u_macro pins face 10 um of open core (faces u_lane0)
    check: FAIL FIFO g_ingress\[1\].u_fifo/u_regfile/u_macro at the west edge

The first has lane 3's file under the column, which the check before this
change passed. The second has lane 1's file at x = 40.014 um.

The cells on the ingress pins' nets now stand 29.2 um from their pin in
the median and 66.7 um at most, against 14.6 and 42.0 um before. At
placement the ingress inputs reach their registers with 357.1 ps of setup
slack (399.6 ps before), and the ``tready`` outputs keep 182.0 ps (168.3 ps
before). The worst setup slack, -44.9 ps against -24.1 ps in
``top_place_8``, and the total of -2.64 ns against -0.81 ns lie on
``m_axis_tready`` at the east edge and the scheduler's phase register, away
from the moved files.

Not done
--------

The top was not routed. Pin access to the files, whose M5 straps now lie
over the pins' column, and the crossing of the ingress wires on M6 over
the files, where the straps take about 30% of the tracks, are open until
global and detailed routing. No grid was checked for DRC, in particular
the V6 and V7 cut spacing and the M6 line ends at the files' halo edges.
The timing difference was not traced to a cause. The drop needs sign-off's
``ir`` check on a routed top.
