top_route_11_trial: the top's stages on the current scripts, to detailed route
==============================================================================

Run: the top's stages from floorplan to detailed route, each run by hand as
``make`` runs it (``openroad -threads 8`` on the stage's script, with the
flow's environment), at commit 417ea2a, in a build folder of its own. The
partition views are not the final ones: they were written by
``flow/scripts/views.tcl`` with ``VIEW_SOURCE=cts`` from the release
build's partition after its clock tree (placement parasitics, mean register
arrival 236.0 ps at SS against 192.5 ps on the routed partition), since the
routed partition was not there yet. The run's purpose was to find faults in
the top's scripts before the release build reaches them, in particular in
the two changes that no build had run: the trunk rule's spacing at three
times the minimum (96 nm) and each port's input buffer held at its port.
Its timing figures are not comparable with the runs of record.

The tool's lines::

    global: 16 input buffers of ports that feed a partition pin held at their ports
    global: worst setup slack -197.2 ps
    place: worst setup slack -96.3 ps
    cts: repaired clk_core slow insertion 627.4 ps mean, 582.9 to 696.9 ps over 9522 registers
    cts: partition registers at 617.4 ps slow, 442.7 ps fast
    cts: repaired slow setup 1.4 ps (tns 0.0 ps), hold 12.3 ps
    cts: 58553 cells, LVT 17307, RVT 38591, SLVT 2655 (4.5% SLVT)
    route: global route without overflow
    route: repaired slow setup -0.1 ps (tns -0.1 ps), hold 12.2 ps
    route: detailed route took 27 min
    route: 0 DRC violations after detailed route

The scan input of the flat check's failing path, at global placement
(OpenROAD's ``report_checks``, ideal clocks, placement estimate)::

    0.7   11.6    2.8  472.8 ^ scan_in[13] (in)
   29.7  233.9   99.5  572.3 ^ input286/Y (BUFx2_ASAP7_75t_R)
        318.8   76.3  648.6 ^ u_lane3/scan_in[1] (combiner_lane)

Findings: every stage ran, and the trunk with its wider spacing routed
with 0 markers in the flow's own router (whether sign-off's check finds
the M6 spacing marker of ``top_signoff_10`` gone is known only from the
release build's sign-off). The port's driver now sees 0.7 fF instead of
the whole wire, and the input buffer, which the flow may size, drives the
165 um to lane 3's pin. At placement the slew at the pin is 314.9 ps,
under the 320 ps limit, so placement's repair left the buffer at BUFx2;
the path had 93.4 ps of slack there, and the ECO round repairs it if the
routed top misses. The worst placement path, -96.3 ps from
``u_sequencer/hold_slot`` into ``u_distributor/slot_number``, lies in
the top's own logic, timed with ideal clocks; its cause was not traced,
and the tree stage's repair took setup to +1.4 ps.
