Top ECO 1
=========

The top's ECO round ran on the routed layout of ``top_route_3`` in
``build/s7t``, in three steps: ``relink.tcl`` carried the layout by DEF onto
the partition's routed LEF, ``eco.tcl`` repaired on the parasitics that
sign-off extracted in ``top_signoff_3``, and ``finish.tcl`` filled,
extracted and merged the GDS with the partition of ``lane_eco_3``.

The relink kept every instance, net and wire (2,899,024 instances with
fill, 62,396 routed nets) and took 2.5 minutes. The grid step removed the
M7 stubs at the north edge::

    relink: combiner_lane from .../s7e/combiner_lane/views, 353 pins
    grid: removed 216 shapes under 0.044 um on M7

The first attempt repaired hold as well. With sign-off's parasitics the
flow read -88.9 ps of hold at both corners on 5,013 endpoints (sign-off:
-54.3 ps at FF on 1,323), and the repair placed about 4,000 buffers, which
moved 4,246 cells by up to 23 um. Detailed routing of the 7,373 touched
nets then stopped in its second pass::

    [ERROR DRT-1231] Pin u_config_parser/g_slot\[0\].slot_low\[37\]$_DFF_P_/D does not have access point

A second attempt crashed in a step that trimmed hold buffers on setup
misses (a segmentation fault in the timer's path walk); the step was
removed. The third skipped hold repair (``ECO_SKIP_HOLD``), since the top's
hold misses come from 214 ps of spread in its clock tree, which an ECO of
buffers cannot take out without the same congestion::

    eco: before slow setup -45.4 ps (tns -146.7 ps), hold -88.9 ps
    eco: 19 port buffers
    eco: hold repair skipped
    eco: 40 nets rerouted
    finish: slow setup 14.9 ps (tns 0.0 ps), hold -89.0 ps
    finish: fast setup 248.1 ps (tns 0.0 ps), hold -88.1 ps

The layout of this round has 19 nets without wires: of the 40 nets whose
wires the stage dropped, the 19 around cells that were only resized got no
new route, and the router reported no violation. The DEF that carried the
layout onto the new LEF has no route guides, the incremental global route
made guides only for nets that it saw change, and the detailed router skips
a net without guides. Reconnecting a pin of each such net and routing again
did not help (still 19). The relink now writes the guides with the DEF and
reads them back, and the ECO stage stops on any net left without wires.

The flow's own final report reads setup 14.9 ps at the slow corner where
sign-off read -103.3 ps on the layout before the round, and the flow read
-45.4 ps on sign-off's own SPEF before its repair. The flow and sign-off
still disagree on the top's timing by tens of picoseconds, with the same
parasitics; the cause is not yet traced. The sign-off run of this layout is
``top_signoff_4``; with the 19 open nets it is not the top of record.

Sign-off of the round (not ended)
---------------------------------

``signoff run signoff/pusch_combiner.toml -D flow_out=build/s7y --record``
judged this layout with the signed-off partition of ``lane_eco_3``. It had
not ended when the records were written. Its finished checks:

* pass: lock, size, design, structure, bench, equiv, coverage, gatesim,
  placement, mutants, power, crossings, grid, corners;
* parasitics fails on the 19 open nets (``19 of 62416 loaded nets have no or
  partial parasitics (unrouted or open?): lane_in_data\[128\], net8077 ...``);
* slack is unchanged: setup -103.26 ps at SS on 317 endpoints
  (``u_lane0/out_data[57]`` to ``g_link[0].u_link/capture_out_data[57]``),
  hold -54.3 ps at FF. The round's setup repair never saw these paths,
  since the flow read its worst setup on other endpoints
  (``u_lane3/in_data``);
* electrical: the scan outputs' port-buffer item now passes; 133 slew pins
  at SS remain, and one new port buffer reads 0.337 ns at TT;
* ir: VDD 6.34% and VSS 7.64% still miss, and VDD_CMB now passes.

With the guides carried by the relink, the round was run again from the
layout of ``top_route_3`` (``build/s7u``): the 40 nets were routed with no
violation and the stage's check found no net without wires::

    eco: 40 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

Its finishing stage and sign-off had not run when the records were written.
