Top grid 2 (study)
==================

Sign-off's solver logs of ``top_signoff_6`` read 3.86% of static drop on
``VDD`` with grid 1, against the top's share of 2.0%, and its ``ir`` check
stopped before it named the worst node. This study located the drop with
OpenROAD's own solver and tried three grids on the placed top of
``top_route_7`` (``place.odb``, commit c76fd97). Each trial deleted the
supply nets' special wires, built the grid again with pdngen from a copy of
``flow/pusch_combiner/pdn.tcl``, fed each bump at the points that
``flow/scripts/bumps.tcl`` derives (the same points as the ``[power]``
section of the sign-off configuration), and solved each rail with the TT
views and the solver's default activity. The study folder is not part of
the repository, and the grid of the flow was not changed.

The figures are estimates and no sign-off verdict. The placed top has no
clock tree (1.4 mW of clock power against 21.9 mW routed), and an earlier
solve on the routed ``top_route_6`` read about 15% more drop at the same
node. The register files draw 5.65 mW each in their Liberty view, where
sign-off's configuration takes 1.0 mW, so the files weigh more here than
in sign-off. The partition's typical view has no power, so ``VDD_CMB``
carries no current in these solves.

Where the drop is
-----------------

The worst nodes of both rails are the terminals of the four FIFO register
files at the west edge. Each file (8.36 x 28 um) takes its supply on
horizontal M4 rails, which the grid reaches only through the core's
0.12 um M5 straps at 5.4 um (36 ``VDD`` and 38 ``VSS`` cuts a file), and
files 1 and 2 lie 32 and 41 um from the nearest ``VDD`` bump. Standard
cells are worst beside them (13.0 mV ``VDD``), and the middle of the die
follows with 10.9 mV ``VDD`` at (412, 85) um and 9.3 mV ``VSS`` at (428,
42) um in every variant. pdngen leaves out 83 ``VDD`` and 51 ``VSS`` via
stacks from M2 to M5 on the straps at x = 412.0 and 427.9 um (PDN-0195),
right under that spot.

=====================================  ===================  ===================  =========================
variant                                ``VDD`` worst        ``VSS`` worst        FIFO 0 to 3, ``VDD`` mV
=====================================  ===================  ===================  =========================
grid 1 (today)                         21.6 mV, 3.08%       20.4 mV, 2.92%       17.7, 21.6, 21.2, 15.6
M5 and M6 grid over the files          19.7 mV, 2.81%       17.5 mV, 2.50%       16.4, 19.7, 19.1, 13.7
the same, files moved under the bump   11.5 mV, 1.65%       10.2 mV, 1.45%       4.9, 11.5, 11.3, 4.5
column at x = 20 um, own M7 straps
=====================================  ===================  ===================  =========================

The grid over the files alone (M5 straps every 1.08 um, M6 every 2.7 um,
144 ``VDD`` cuts a file) gains little, so the path up to the bumps, not the
files' own rails, sets their drop. Moving the files east to x = 16.632 um
(their east edge at 24.992 um, the last site that the floorplan check's
25 um allows) puts them under the bump column, and with their own M7 pairs
(no core ``VSS`` strap on M7 crosses them there) both rails fall under the
share. ``check_power_grid`` passed on every net of all three grids.

Not done
--------

The move was not built into the flow. It needs a halo of 0 for the files'
grid (pdngen stopped on PDN-0179 with 2 um), it leaves the strip west of
the files 13.55 um wide, under the 14 um that rows need, so the ingress
pins' buffers would stand east of the files, and its wires cross the files
on M5 to M7, where the new straps take about half of the tracks. It also
changes the floorplan, so it needs the specification and its review first.
Sign-off's ``ir`` check on ``top_eco_2`` (``top_signoff_8``, same grid)
afterwards put its worst ``VDD`` node at the same place, the terminal of
``g_ingress[1]``'s file at (5.26, 48.48) um (27.1 mV, 3.88%), then
``g_ingress[2]``'s and ``g_ingress[0]``'s, so the move addresses sign-off's
own hot spot. The
missing via stacks in the middle of the die were not repaired, and no grid
was checked for DRC.
