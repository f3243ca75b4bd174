Release 1.0 build (in progress)
===============================

First start
-----------

The release build is ``make signoff`` from a clean checkout with an empty
build folder, in a clone of its own whose build folder is never shared
with the working builds. Every output
line of make carries its time. It has not ended, so no figure of it stands
in the README.

============  ===========================================  =========================================
time (UTC)    step                                         note
============  ===========================================  =========================================
12:26         ``make lane-final`` at commit 4f817f2        build folder empty
12:27-12:31   partition synthesis                          4.5 min
12:31-12:35   floorplan, macros, pins, grid, scan          3.5 min
12:35         global placement started                     stopped at 13:55 to take commit 0792cfe
13:55         ``make signoff JOBS=14`` at commit 0792cfe   synthesis to scan found current
13:55-14:27   global placement                             32 min at low priority beside sign-off
14:27-14:29   detailed placement                           1.3 min
14:29-14:38   clock tree                                   9 min; the tree reads 252.3 to 316.6 ps
14:38-15:09   detailed routing                             stopped at 15:09 by the memory guard
15:37-17:26   ``make signoff JOBS=14`` again: routing      from its start; detailed route 94 min,
                                                           0 DRC violations
17:26         ``make signoff JOBS=14`` at commit c0f9b26   stopped after the routing and started
                                                           again; routing found current, the
                                                           finishing stage runs again for the
                                                           views' script (``view_ocv.tcl``)
17:26-17:34   partition finishing stage                    7 min; slow setup -34.2 ps (TNS
                                                           -151.9 ps), fast hold +2.3 ps, before
                                                           its ECO round
17:34-17:41   partition views, SS, TT and FF               7.5 min; margins up to 22.0 ps setup
                                                           and 22.3 ps hold at SS
17:41         sign-off extraction of the routed partition  ``combiner_lane_route``, running
============  ===========================================  =========================================

The stop at 15:09 came from the working area's own guard, which ends its
side jobs when free memory falls under 4 GB; the whole sign-off of
``top_close_2`` and the read of ``top_close_2_ocv`` ran then. The build
was started again on the same folder, and its stages up to the clock tree
were current. Once the partition's routing had ended, the build was
started again at commit c0f9b26, whose later changes (the views' handling
of unchecked constraints, the trunk's spacing, the sign-off step's key)
left the routed partition's inputs unchanged. It was in the sign-off
extraction of the routed partition, ahead of the partition's ECO round,
when work stopped. This partition is not ``lane_eco_6``: the flow's
scripts changed since that layout was built, and its finishing stage reads
-34.2 ps of setup at SS, which its ECO round is there to repair.

The partition's tree stage of this build, on its own placement::

    cts: tree clk_core slow insertion 273.0 ps mean, 252.3 to 316.6 ps over 10427 registers
    cts: repaired slow setup 0.4 ps (tns 0.0 ps), hold 22.2 ps
    cts: 93514 cells, LVT 57480, RVT 34982, SLVT 1052 (1.1% SLVT)

Second start
------------

The first start's build folder was lost with its machine, so the build
began again from an empty folder in a new clone at 18:02 (UTC, the same
day), at commit a48d783, with ``make signoff JOBS=14``. At 18:15 the
clone took commit 417ea2a, which changes only the top's interface
placement and the order of the last stages in the Makefile (the own
checks, gate-level runs and exit criteria beside the top's whole
sign-off); the running make read neither, since the partition's stages
do not source them, and the new order takes effect when make starts
again. The partition's stages gave the same figures as in the first
start, as they should at the same thread count.

============  ===========================================  =========================================
time (UTC)    step                                         note
============  ===========================================  =========================================
18:02-18:06   partition synthesis                          4 min
18:06-18:08   floorplan, macros, pins, grid, scan          2.5 min
18:08-18:28   global placement                             19 min, four threads, nothing beside it
18:28-18:28   detailed placement                           0.7 min
18:28-18:33   clock tree                                   5 min; 252.3 to 316.6 ps, 273.0 ps mean,
                                                           as in the first start
18:33         detailed routing                             running
============  ===========================================  =========================================
