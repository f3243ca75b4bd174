Release 1.0 build (in progress)
===============================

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
15:37         ``make signoff JOBS=14`` again               routing from its start
============  ===========================================  =========================================

The stop at 15:09 came from the working area's own guard, which ends its
side jobs when free memory falls under 4 GB; the whole sign-off of
``top_close_2`` and the read of ``top_close_2_ocv`` ran then. The build
was started again on the same folder, and its stages up to the clock tree
were current. Once the partition's routing ends, the build is to be
started again at the newest commit, whose later changes (the views'
handling of unchecked constraints, the trunk's spacing, the sign-off
step's key) leave the routed partition's inputs unchanged.

The partition's tree stage of this build, on its own placement::

    cts: tree clk_core slow insertion 273.0 ps mean, 252.3 to 316.6 ps over 10427 registers
    cts: repaired slow setup 0.4 ps (tns 0.0 ps), hold 22.2 ps
    cts: 93514 cells, LVT 57480, RVT 34982, SLVT 1052 (1.1% SLVT)
