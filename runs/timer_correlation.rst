Flow and sign-off timer correlation (timer_correlation)
=======================================================

The routed partition of ``lane_route_3`` was timed in the flow's own
session, opened as ``flow/scripts/eco.tcl`` opens it, on the parasitics
that sign-off extracted for ``lane_signoff_5`` (its ``SS.spef`` and
``FF.spef``). Each traced path was compared with sign-off's reports, its
effective SDC and its slack list.

Register paths
--------------

The register paths agree stage by stage. On the worst path, from
``report_select[1]`` to ``u_report/rpt_data[46]``, every delay, slew and
load matches sign-off's, and so do the clock arrivals at launch and
capture, the 28 ps of uncertainty, the 26.2 ps of reconvergence credit and
the setup time. The port drivers and loads also match (``BUFx2_ASAP7_75t_R``
on every input, 10 fF on every output). Sign-off's report::

    30   22.1789    0.0294    0.0685    0.2792 ^ clkbuf_leaf_9_clk_core_regs/Y (BUFx16f_ASAP7_75t_SL)
     7   16.1455    0.2087    0.1289    0.6567 ^ u_report/_4181_/Y (AND5x1_ASAP7_75t_L)
                              0.0262    1.1660   clock reconvergence pessimism
                                       -0.0174   slack (VIOLATED)

The flow's report::

    30   22.18   29.35   34.09  279.24 ^ clkbuf_leaf_9_clk_core_regs/Y (BUFx16f_ASAP7_75t_SL)
     7   16.15  208.73  128.77  656.71 ^ u_report/_4181_/Y (AND5x1_ASAP7_75t_L)
                         26.18 1165.98   clock reconvergence pessimism
                                -17.38   slack (VIOLATED)

The worst hold path at FF (2.23 ps, ``load_data[50]`` into
``u_word0/value[50]``) agrees to 0.01 ps, and so do the ten worst setup
endpoints at SS in the ECO stage's order and the thirty worst in the
proposed one. On this layout the flow does not read the ``report_select``
paths better than sign-off does.

Cause
-----

The port paths differ, and the difference is the reference pin of the
port budgets. The SDC sets every port delay against the register whose
clock arrival is nearest the mean (``at_mean_arrival``), and that register
is chosen once, from the arrivals the timer holds while the SDC is read.
``eco.tcl`` and ``finish.tcl`` read the SDC first and the SPEF afterwards,
so they rank clock arrivals that have no wire in them. Sign-off reads its
SPEF first. In this session the flow chose ``bist_request``, which under
the extracted parasitics arrives 7.6 ps after the mean at SS and 8.6 ps
after it at FF. Sign-off chose ``u_word2/value[29]`` at SS and
``u_sincos/forward_q[7]`` at FF. On ``ctx_index[0]`` the input delay
starts 5.5 ps late in the flow::

    flow, SDC before SPEF
                 25.12    2.17  282.81 ^ bist_request$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                        565.00  847.81 v input external delay
    one corner, SPEF before SDC, as sign-off
                 18.81    2.13  277.27 ^ u_context/g_set[1].g_context[6].u_word2/value[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        565.00  842.27 v input external delay

Which way the error falls depends on where that register sits in the
extracted tree. Here the flow read input setup 5.5 ps worse and input hold
at FF 9.4 ps better than sign-off. In ``lane_eco_2`` it read the
context-load setup 13 ps better (against ``lane_signoff_3``). Every other setting compared is the same
in both sessions: libraries, derates, uncertainty, propagated clocks,
reconvergence credit, drivers and loads. Reading the SPEF a second time
after the SDC, as sign-off does, changed nothing here, because the SDC
sets its loads before it asks for an arrival.

Fix
---

Read the parasitics before the constraints in every stage that times
extracted wires (``read_routed_sdc`` in ``flow/scripts/clock_nets.tcl``,
called from ``eco.tcl`` and ``finish.tcl``). The clock tree stage already
estimates its parasitics before it reads the SDC again. With that order
the flow picks ``u_word2/value[1]``, 1.0 ps late at SS and 1.0 ps early at
FF, because one register has to serve both corners of the session. That
leaves the port paths within 1.6 ps of sign-off. Sessions with one corner
each, as sign-off runs them, pick sign-off's registers and match every
traced path to 0.01 ps.

The table gives the slack of the traced paths in ps.

=====================================================  ===========  ============  ===========  ========
path                                                   flow before  flow after    one corner   sign-off
=====================================================  ===========  ============  ===========  ========
SS setup ``report_select[1]`` to ``rpt_data[46]``      -17.38       -17.38        -17.38       -17.38
SS setup ``report_select[4]`` to ``rpt_data[50]``      -11.18       -11.18        -11.18       -11.18
SS setup ``report_select[4]`` to ``rpt_data[40]``      -10.32       -10.32        -10.32       -10.32
SS setup ``report_select[1]`` to ``rpt_data[49]``      -8.31        -8.31         -8.31        -8.31
SS setup ``dout[5]`` to bank 2 ``addr_in[5]``          -5.80        -5.80         -5.80        -5.80
SS setup ``ctx_index[0]`` to ``load_index[0]``         34.86        38.81         40.41        40.41
SS setup ``ctx_word[0]`` to ``load_word[0]``           41.81        45.76         47.35        47.35
SS setup ``ctx_set`` to ``load_set``                   46.20        50.15         51.74        51.74
SS setup ``rpt_data[29]`` output                       64.27        60.32         58.73        58.73
FF setup, worst endpoint                               202.4        198.42        199.28       199.28
FF hold ``ctx_index[0]`` to ``load_index[0]``          54.30        43.64         44.88        44.88
FF hold ``ctx_word[0]`` to ``load_word[0]``            51.04        40.38         41.62        41.62
FF hold ``ctx_set`` to ``load_set``                    49.30        38.63         39.87        39.87
FF hold ``rpt_data[29]`` output                        114.32       124.99        123.75       123.75
FF hold, worst (``load_data[50]`` to ``value[50]``)    2.23         2.23          2.23         2.23
=====================================================  ===========  ============  ===========  ========

"Flow before" is the ECO stage's order, "flow after" the proposed one with
both corners in one session, and "one corner" a session of the slow or the
fast corner alone.

With the fix in, the 25 ps setup margin of the lane's second ECO round is
no longer needed, and the second round is gone from ``make signoff``. The
one round repairs setup to 10 ps: 1.6 ps for the offset of the shared
reference register, which the fix prints in each stage's log, and the rest
for the nets that the round reroutes, which it times on global-route
estimates until sign-off extracts them again.

Not checked
-----------

No ECO, finishing or sign-off run was made with the change, so its effect
on a repaired layout is still to be seen. The 13 ps case of ``lane_eco_2``
could not be replayed, since its layout is no longer kept. One session
with two modes, one for each corner, could give each corner its own
reference register. It was not tried, and the resizer's support for it is
unknown. ``route.tcl`` also reads the SDC before its global-route
estimates. It was not measured and is left out of the change. The TT
corner, the scan-shift
mode and the top level, whose SDCs use ``at_mean_arrival`` as well, were
not timed.

Top level
---------

The top's first ECO round on ``top_route_7`` started from a layout carried
over through DEF to the partition's current views (``relink.tcl``) and read
the parasitics that sign-off extracted for ``top_signoff_7``. It timed
setup at +33.4 ps (SS) and hold at -65.6 ps (SS) and -73.0 ps (FF), where
sign-off read -43.8, +4.9 and -34.4 ps on the same extraction, and its hold
repair inserted 3,061 buffers before detailed routing stopped on DRT-1231.
Its log held over 2,000 lines of this kind, cut off at the message limit::

    [WARNING STA-1650] .../parasitics/SS.spef line 2968639, net u_scheduler/net10174 not found.
    [WARNING STA-1648] .../parasitics/SS.spef line 2968708, instance u_scheduler/u_cordic/load_zero_q$_DFF_P_:SI not found.

The DEF keeps only flat net names, while the final database keeps the
netlist's hierarchy, and sign-off's extraction names every net inside a
module by its hierarchical name (``u_scheduler/_08962_``). After the DEF
round trip those nets had no parasitics at all, so their wire delay and
load were missing from both the data and the clock paths.

The round now starts from the final database itself (``flow/flow.mk``,
``top-eco``), which make builds on the partition's views of the same run.
On the same extraction its first report equals sign-off's::

    eco: before slow setup -43.8 ps (tns -116.0 ps), hold 4.9 ps
    eco: before fast setup 202.4 ps (tns 0.0 ps), hold -34.4 ps

One net is still unread: the tree builder's clone of ``g_link[3]``'s
first-stage gate (``clone_1_g_link[3].u_link/u_first_gate/u_icg_clone_1``)
has a flat name with a slash, which the reader takes as a hierarchy, so its
clock net (196 lines of the SPEF) keeps no parasitics in the flow, which
times that gate's registers without the wire of their clock net.

=========================  ====================  ==============  ========
figure                     relinked through DEF  final database  sign-off
=========================  ====================  ==============  ========
setup SS (ps)              +33.4                 -43.8           -43.8
hold SS (ps)               -65.6                 +4.9            +4.9
hold FF (ps)               -73.0                 -34.4           -34.4
hold endpoints to repair   2,657                 351             not read
=========================  ====================  ==============  ========
