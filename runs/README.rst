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
lane_place_2                    0c30ccf        placement       -140.4     -16.0       +17.7   not run   none   78,957    17,729
top_place_1                     0c30ccf        placement       -347.3     -51.5       +20.9   not run   none   46,166    not read
==============================  =============  ==============  =========  ==========  ======  ========  =====  ========  ============

Records:

* ``lane_place_1.rst``: the partition's first placement on its measured
  outline, and the stall path that it found.
* ``lane_place_2.rst``: the same with the stall registered at the pin, and
  the report-select path that is now the worst.
* ``top_place_1.rst``: the top's first placement on the 840 x 280 um die.

The picture ``combiner_lane_placed.png`` is written by
``flow/scripts/picture.tcl`` from the placed database of ``lane_place_2``
(``PICTURE_DB=... PICTURE_PNG=... QT_QPA_PLATFORM=offscreen openroad -no_init
-exit flow/scripts/picture.tcl``, with ``FLOW_LEVEL`` and ``FLOW_OUT`` set as
for the flow's stages).
