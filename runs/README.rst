Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at the slow corner with 5% OCV and the clock uncertainty, ideal
clocks, from the stage named. Figures before routing have no overflow or DRC
count yet.

==============================  =============  ==============  =========  ==========  ======  ========  =====  ========  ============
run                             commit         stage reached   WNS (ps)   TNS (ns)    hold    overflow  DRC    cells     area (um2)
==============================  =============  ==============  =========  ==========  ======  ========  =====  ========  ============
lane_place_1                    a7d4727        placement       -268.6     -42.3       +26.3   not run   none   79,178    17,749
==============================  =============  ==============  =========  ==========  ======  ========  =====  ========  ============

Records:

* ``lane_place_1.rst``: the partition's first placement on its measured
  outline, and the stall path that it found.
