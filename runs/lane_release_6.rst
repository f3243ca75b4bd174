Partition release run 6
=======================

``lane_release_6`` is sign-off of the partition of record (``lane_eco_6``,
the layout that ``lane_signoff_6`` signed off) with the release bars,
under which nothing may be open and the run's figures must lie within 2%
of ``runs/signoff.csv``::

    signoff run signoff/combiner_lane.toml --release -j 8 --out build/signoff/lane_release_6

It ran from the checkout at commit 45f2bcc (16:35 to 17:00), beside the
release build's partition routing, and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS combiner_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack, DRC (72 of the die's 360 windows), routing, LVS, the static drop,
the mutants and every other check pass as in ``lane_signoff_6``. Three
mutants survive the partition's tests where it stands (a context word's
store bit, two reset conditions), within the mutants check's bar.

The partition's views in ``build/flow/combiner_lane/views`` are still the
ones written without the derates' margin; sign-off at this level does not
read them. The release build rebuilds the partition and its views from
an empty build folder, so this run stands for the partition of record
only.
