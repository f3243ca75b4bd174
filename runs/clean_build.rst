The mended RTL's build from an empty build folder
=================================================

``make signoff JOBS=8 LANE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record``
started on 2027-01-01 from commit 566a5a1 in an empty build folder. The
partition is ``lane_mend_6``. The commits after it change only the top's
files (``flow/pusch_combiner/``, the top's placement rule in
``flow/flow.mk``) and the records, so every partition stage that this run
makes keeps its key at them. The top's trials below ran beside it on the
partition's views of this build, in a folder of their own.

The partition, stage by stage
-----------------------------

==============================  =========================================
stage                           figures
==============================  =========================================
synthesis                       94,570 cells
global placement                -41.9 ps of setup at SS (ideal clocks)
detailed placement              -47.1 ps, 90,346 cells
tree stage                      ``clk_core`` 252.4 to 311.0 ps at SS
                                (mean 275.9 ps); setup -58.6 ps at SS
                                after repair, hold +14.4 ps (SS) and
                                +8.0 ps (FF); 107,872 cells
global route                    no overflow; setup -224.4 ps before
                                repair, -62.3 ps after it; hold +22.4 ps
                                (SS), +10.9 ps (FF)
detailed route                  0 DRC violations; 100 min on eight
                                threads, with CI and the top's trials
                                beside it (47 min alone for
                                ``lane_mend_5``)
finishing stage (flow's         ``clk_core`` 245.8 to 341.0 ps at SS
extraction)                     (mean 279.5 ps); setup -61.1 ps at SS,
                                hold -20.4 ps at FF
views                           mean register arrival 205.2 ps (SS),
                                167.0 ps (TT), 148.1 ps (FF), without the
                                clock pin's driving cell
==============================  =========================================

Every figure equals ``lane_mend_5``'s at the same stage
(``runs/mend_build.rst``), as the stages are pinned to their thread
counts. The ECO round, on sign-off's extraction of the routed layout
(``build/signoff/combiner_lane_route``, commit 566a5a1's scripts), put 17
leaf buffers on 5 clock nets and rerouted 1,719 nets; its detailed route
stopped on DRT-1231, as ``lane_mend_5``'s had, and its routing pass, in a
session of its own, routed clean in 37 min. Its finishing stage reads
``clk_core`` at 246.0 to 341.6 ps at SS (mean 280.4 ps), setup -60.5 ps
at SS and hold -0.1 ps at FF, as ``lane_mend_5``'s ECO round did. The
port clock round, on sign-off's extraction of the ECO round's layout,
found the 339 port registers from -34.4 to +29.2 ps of their mean at SS
and from -22.7 to +38.1 ps at FF, none more than 35 ps after it, and left
the layout as it stood, as with ``lane_mend_5``. The build was stopped
after the sign-off extraction of that layout, at the start of the closing
round, before it had changed the final layout; a ``make signoff`` in the
same folder resumes there.

The top's setup at placement
----------------------------

The top of ``lane_mend_5`` read -20.4 ps of setup after detailed
placement on the closing round's views and -116.0 ps on the electrical
round's, whose only change is eleven buffers inside the partition. That
build's reports were lost with its folder, so its worst path is not
known. Three placements of the top of this RTL (``flow/scripts/global.tcl``
and ``flow/scripts/place.tcl``, eight threads) on partition views of this
build:

==============================  ==============  ==============  ======================================
partition views                 global          detailed        worst path after detailed placement
==============================  ==============  ==============  ======================================
tree stage (``top_cts_m``)      -78.7 ps        -21.9 ps        ``u_sequencer/discard`` to
                                                                ``u_distributor/slot_next[9]``
routed (``top_route_12``)       -85.4 ps        -85.8 ps        ``u_sequencer/hold_slot`` to
                                                                ``u_distributor/slot_next[9]``
==============================  ==============  ==============  ======================================

Both worst paths start and end at registers of the top, and no partition
arc lies on them: the sequencer's slot hold into the distributor's slot
count, 906 to 970 ps of logic and wire at ideal clocks. In ``top_route_12`` the
register's QN (``SDFHx1``, which the scan flops allow no other size of)
drives 16.2 fF at 210 ps of slew and an ``INVx1`` in the distributor
drives 16.3 fF at 255 ps: long wires under the 320 ps slew limit, which
``repair_design`` leaves alone, and the placement stage repairs nothing
else. In ``top_cts_m`` the nets of the worst path were over the limit,
and ``repair_design`` had buffered them (``place16605``, ``place15255``,
``place15254``). Timing-driven global
placement weights its nets by the slack that the views take part in, so a
small change in the views moves these paths; with no setup repair the
placement figure follows that draw, which is where the -116.0 ps most
likely came from.

The top's placement stage (``flow/pusch_combiner/place.tcl``) now repairs
setup after the common stage, with the tree stage's options, and
legalizes again. On ``top_route_12``'s global placement it read
-85.8 ps before the repair and +1.6 ps after it (three cells resized, one
buffer; hold +20.1 ps; 49,553 cells), on four threads (trial
``top_route_12 repaired``).

The top's tree on the routed partition's views
----------------------------------------------

``top_route_12``'s tree stage, with ``link_gate_skew_ps`` at 40.0
(``runs/top_cts_trials.rst``), on that placement before the repair:
``clk_core`` 563.9 to 630.4 ps at SS (mean 581.3 ps) and 358.4 to
409.0 ps at FF after the stage's repair, the partitions' registers at
584.5 ps (SS); setup +0.2 ps at SS, hold +12.6 ps (SS) and +11.7 ps (FF);
59,773 cells. The same stage on the repaired placement
(``top_route_12 repaired``) read the same clock figures, setup +0.7 ps at
SS and hold +12.1 ps (SS) and +11.7 ps (FF), 59,782 cells; its routing
stage was stopped to leave the cores to the partition's rounds and CI.
The top of ``lane_mend_5``'s final views, with the links at
60 ps, read 566.7 to 653.1 ps at the same stage, and its finishing stage
666.6 ps.
