Partition ECO round through DRT-1231 (lane_eco_5, lane_eco_6)
=============================================================

The ECO stage now retries detailed routing when a pin has no access point
(DRT-1231). It reads the router's log through ``tee``, drops the wires of
every signal net on the named pin's cell (its clock net only where the pin
is the clock) and routes again, at most three times. Both rounds started
from the routed partition of ``lane_route_3`` and repaired on sign-off's
own extraction of it.

``lane_eco_5`` (25 ps of setup margin) met DRT-1231 on the same scan
enable as ``lane_eco_4``, dropped the wires of four nets and routed them in
the second attempt. It then stopped on its own DRC report path, which
``tee`` had passed on without substitution::

    [ERROR ODB-0269] Unable to open $out_dir/reports/eco_drc.rpt to write markers

``lane_eco_6`` is the round of record. The stage reads each corner's
parasitics ahead of the SDC (``timer_correlation``), repairs setup to
10 ps, and the round is the only one in ``make signoff``::

    stage: clk_core reference u_context/g_set[1].g_context[0].u_word2/value[1]$_DFF_P_/CLK at slow, +1.0 ps from the mean
    eco: before slow setup -17.4 ps (tns -58.3 ps), hold 18.1 ps
    eco: before fast setup 198.4 ps (tns 0.0 ps), hold 2.2 ps
    [INFO RSZ-0038] Inserted 11 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    eco: 98 nets rerouted
    [ERROR DRT-1231] Pin u_context/g_set\[1\].g_context\[0\].u_word0/value\[45\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped on DRT-1231; wires of 4 more nets dropped, routing again
    finish: slow setup 13.3 ps (tns 0.0 ps), hold 18.1 ps
    finish: fast setup 198.5 ps (tns 0.0 ps), hold 7.9 ps

The second attempt's router ended its passes with 525 markers left in
``eco_drc.rpt`` (250 shorts, mostly on M2 and M3 around ``u_report``), the
number its first attempt had reached when it stopped, and its last passes
took no time. The routed DEF does not hold the shapes of the markers that
were looked up, and sign-off's LVS and DRC of the layout pass (run
``lane_signoff_6``), so the markers are taken to be left over from the
stopped attempt. A retry in a fresh session, which would not carry them,
was not tried.
