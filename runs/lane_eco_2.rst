Partition ECO 2 and 3
=====================

Two ECO rounds on the routed partition of ``lane_route_2`` closed its
timing and slew. Both repair on the parasitics that sign-off extracted from
the layout before the round (``ECO_SPEF_DIR``), since the flow's own SPEF,
which leaves out the cuts' resistance, read setup 15.6 ps better than
sign-off did.

Round 2 (``build/s7e``) started from the parasitics of ``lane_signoff_2``,
with a slew margin of 10%, a setup margin of 5 ps and a hold margin of
8 ps::

    eco: before slow setup -23.8 ps (tns -123.1 ps), hold 12.0 ps
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0051] Resized 41 instances: 15 up, 0 up match, 0 down, 26 VT
    [INFO RSZ-0032] Inserted 41 hold buffers.
    eco: 136 nets rerouted
    finish: slow setup 2.0 ps (tns 0.0 ps), hold 11.9 ps

Its sign-off (``lane_signoff_3``, ``build/signoff/lane_s7e``) met slew
everywhere (worst 0.291 ns against 0.32) and hold (+8.1 ps at FF), and
missed setup by 11.3 ps on 19 endpoints, again from the context-load pins
(``ctx_index[1]`` to ``load_index[1]``). Its size, equiv and gatesim
checks stopped with an error, since the scratch folder held no copy of the
synthesised netlist; they passed on the same layout in ``lane_signoff_4``.

Round 3 (``build/s7f``) started from the parasitics of ``lane_signoff_3``.
With the same parasitics the flow read +2.0 ps where sign-off read
-11.3 ps, so the round repairs setup to 25 ps::

    eco: before slow setup 2.0 ps (tns 0.0 ps), hold 11.9 ps
    [INFO RSZ-0051] Resized 385 instances: 5 up, 0 up match, 0 down, 380 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 118 nets rerouted
    finish: slow setup 2.2 ps (tns 0.0 ps), hold 12.0 ps

This round also ran a step that removed hold buffers on setup misses. It
removed none, and the step crashed at the top, so it is no longer in the
stage.

The whole sign-off of round 3's layout (``lane_signoff_4``, ``signoff run
signoff/combiner_lane.toml -D flow_out=build/s7y --record``, 45 minutes on
five threads) signed the partition off::

    SIGNOFF PASS combiner_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

A first attempt of that run was stopped: sign-off reads signoff/pending as
it starts, and the rows for slack and electrical, under which nothing
failed any more, would have failed it.

=========================  ==============  ==============  ==============
figure                     lane_signoff_2  lane_signoff_3  lane_signoff_4
=========================  ==============  ==============  ==============
setup slack (SS)           -39.4 ps        -11.3 ps        +2.2 ps
hold slack (FF)            -0.05 ps        +8.1 ps         +8.0 ps
slew pins over the limit   25              0               0
clock-pin slew (TT)        not read        58.2 ps         58.3 ps
port skew (SS)             39.4 ps         39.4 ps         39.6 ps
static drop                0.28%           0.27%           0.28%
power (workload)           49.6 mW         49.6 mW         49.6 mW
=========================  ==============  ==============  ==============

The flow's timer and sign-off's disagree by 13 ps on the context-load
paths with the same parasitics, in the direction that hides setup misses.
The cause is not yet traced; the setup margin of round 3 stands in for it.
