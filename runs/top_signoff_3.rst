Top sign-off 3
==============

The whole sign-off of the top (``signoff run signoff/pusch_combiner.toml
-D flow_out=build/s7 --record``) judged the layout of ``top_route_3`` with
the partition of ``lane_route_2``. A first attempt was stopped by the
machine's out-of-memory killer after 12 minutes. The second ran for 2 h 40 min
on eight cores::

    SIGNOFF FAIL pusch_combiner (not signed off): 13 passed; failed: routing,
    power, lvs, corners, parasitics, sdc, constrained, exceptions, record;
    open: rtl, macros, ir, drc, slack, clocks, electrical, levels

Every FAIL is a pending row written before the top was routed, under which
nothing fails any more (``nothing fails under the pending row
pusch_combiner:lvs: remove the row``). Routing, LVS, parasitics, corners,
power, SDC, constrained endpoints and exceptions pass on the routed top, and
those rows were removed. The open items, with the tool's lines:

==========  =====================================================================
check       result
==========  =====================================================================
slack       setup/func/SS -103.3 ps, ``u_lane0/out_data[57]`` to
            ``g_link[0].u_link/capture_out_data[57]``, 322 of 23,668 endpoints;
            hold/func/FF -54.3 ps, ``g_link[1].u_link/out_data[29]`` to
            ``u_merge/g_entry[5].entry_data[93]``, 1,323 endpoints
clocks      slew/func/TT 104.1 ps (at most 60) at 79 of 11,044 clock pins;
            port_skew/func/SS 58.4 ps (at most 47.05) at
            ``u_sequencer/pwr_sleep_ack``
electrical  136 pins over 0.32 ns at SS (worst 0.495 ns); port_buffers: 19 scan
            outputs meet logic with no buffer
ir          VDD 6.35%, VSS 7.86%, VDD_CMB 4.83% (at most 2)
rtl         89 of 10,664 registers' next states differ from the RTL
macros      lef/combiner_lane: 10 differences from the LEF that the layout was
            made with
drc         M7.W.5: 14 markers on 493 of 2,465 windows
levels      the partition's own run fails
==========  =====================================================================

Diagnosis
---------

* Setup. The partition's output arc is 575 ps from its clock pin, which the
  top's trunk reaches at 529 ps. The link's capture register is clocked at
  734 ps, but the data then crosses 630 ps of wire through five repair
  buffers of drive 2 and 3 (slews up to 180 ps). The second group, from
  ``m_axis_tready`` into the merge's 128 output registers, is clocked 150 ps
  ahead of the mean arrival that the port budget counts from.
* Hold. The links' output registers and the merge's entries sit on branches
  of the top's tree that differ by up to 214 ps (flat clock check), more than
  the hold repair's buffer budget covered at route.
* Macros. The top was routed with the partition's LEF of lane run 3. Its
  cell-layer and M1 to M4 obstructions reach y = 169.151 um; the routed
  partition's reach 169.619 um. Pins and the M5 and M6 obstructions are
  the same.
* DRC. With ``-grid_over_boundary`` the partitions' M7 straps end in a
  37 nm stub at the core's north edge (y = 278.882 to 278.919 um), with a
  via up to the M8 strap. The database holds 72 such stubs; the deck sampled
  seven of them.
* IR. The worst points are the supply pins of the west ingress macros
  (VDD, VSS) and the middle of ``u_lane1`` (VDD_CMB). The cause is not yet
  traced.
* RTL. 81 registers of the RTL have no partner in the final netlist and 8 of
  ``u_scheduler.ctx_entry_q[1]`` differ; not yet traced.

Fixes that followed
-------------------

* An ECO round of the top (``flow/scripts/eco.tcl``) that repairs on
  sign-off's own extraction and buffers the scan outputs at their pins.
* ``flow/scripts/relink.tcl`` carries the routed top by DEF onto the
  partition's current LEF, and removes the M7 stubs
  (``grid: removed 216 shapes under 0.044 um on M7``: 72 stubs and their
  vias). The floorplan's grid stage now removes them too.
