Partition placement 2
=====================

The partition was synthesized from commit 0c30ccf, where ``in_stall`` is
registered at the pin, and placed with the same scripts and settings as
``lane_place_1``.

The stall path is gone and the worst slack rose from -268.6 to -140.4 ps. The
worst endpoints now start at the ``rpt_sel`` port, which selects one of 32
stored sums for the report register through a one-hot AND-OR tree::

    565.0  565.0 ^ input external delay
     50.5  615.5 ^ rpt_sel[2] (in)
     ...
     17.4 1017.0 ^ u_report/_7421_/Y (AOI221x1_ASAP7_75t_L)
                  -140.4   slack (VIOLATED)

The port budget leaves 348 ps inside the partition, and the select fans out
to 81 bits of 32 sums. The next fix is the same as for the stall: register
``rpt_sel`` at the pin and let the top count one more cycle of report
latency (``RPT_LATENCY``), which the interface then states as two cycles.

=====================  ==============  ==============
figure                 lane_place_1    lane_place_2
=====================  ==============  ==============
worst setup slack      -268.6 ps       -140.4 ps
total negative slack   -42.3 ns        -16.0 ns
hold slack             +26.3 ps        +17.7 ps
cells                  79,178          78,957
utilization            56%             56%
SLVT share             0%              0%
=====================  ==============  ==============

Not checked in this run: clock tree, routing, hold at the fast corner.
