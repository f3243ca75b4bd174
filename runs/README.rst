Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at the slow corner with 5% OCV and the clock uncertainty, from
the stage named: ideal clocks through placement, propagated after the clock
tree, extracted parasitics at GDS. Hold is the fast corner's once there is a
clock tree. Figures before routing have no overflow or DRC count yet.

========================  ============  =============  ===========================  ===============================  ========  ========  =======  ========  ==========
run                       commit        stage reached  WNS (ps)                     TNS (ns)                         hold      overflow  DRC      cells     area (um2)
========================  ============  =============  ===========================  ===============================  ========  ========  =======  ========  ==========
lane_place_1              a7d4727       placement      -268.6                       -42.3                            +26.3     not run   none     79,178    17,749
lane_place_2              0c30ccf       placement      -140.4                       -16.0                            +17.7     not run   none     78,957    17,729
top_place_1               0c30ccf       placement      -347.3                       -51.5                            +20.9     not run   none     46,166    not read
lane_place_3              b5618a7       placement      -32.6                        -0.03                            +18.0     not run   none     78,505    17,674
top_place_2               5cb33ad       placement      -68.1                        -0.27                            +21.2     not run   none     46,828    139,951
top_place_2, pins moved   5cb33ad+pins  placement      -99.2                        -6.6                             +19.0     not run   none     46,624    not read
top_place_3               7e8a1cb       placement      -14.4                        -0.03                            +21.9     not run   none     46,712    139,935
lane_route_1              b5618a7       GDS            -93.3                        -3.9                             -28.0     0         0        91,183    18,793
top_cts_1                 7e8a1cb       global route   -611.0                       -56.9                            -257.9    0         none     61,116    141,547
top_cts_2                 7e8a1cb       clock tree     -473.7                       -20.3                            -182.5    not run   none     60,819    not read
lane_place_4              18e48e4       placement      -28.2                        -0.61                            +17.5     not run   none     78,733    17,684
top_place_4               18e48e4       placement      -31.2                        -0.87                            +39.5     not run   none     46,689    139,957
top_cts_3 to top_cts_7    18e48e4       clock tree     trees only                                                              not run   none
lane_cts_2                18e48e4       clock tree     -488.4                       tree only                        -91.2     not run   none
top_cts_8                 18e48e4       clock tree     -122.4                       -9.1                             -1.4      not run   none     60,715    not read
lane_route_2              18e48e4       GDS            -23.8                        -0.12                            -0.0      0         0        96,131    19,108
top_route_1, top_route_2  18e48e4       global route   -143.5                       stopped                          -34.8     0         none
lane_signoff_2            18e48e4       sign-off       -39.4                        -0.31                            -0.05     0         0        96,131    19,108
lane_eco_1                18e48e4       ECO            stopped                                                                 not run   none
top_route_3               18e48e4       GDS            -103.3                       -3.6                             -54.3     0         0        61,432    141,707
lane_eco_2                e9539f9       ECO, GDS       +2.0                         0                                +8.1      0         0        not read  19,112
lane_signoff_3            e9539f9       sign-off       -11.3                        -0.09                            +8.1      0         0        not read  19,112
lane_eco_3                06af3c9       ECO, GDS       +2.2                         0                                +8.0      0         0        not read  19,113
lane_signoff_4            06af3c9       sign-off       +2.2                         0                                +8.0      0         0        96,189    19,113
top_eco_1                 06af3c9       ECO, GDS       +14.9                        0                                -88.1     0         0        not read  141,709
lane_place_5              2f7c0ca       placement      -28.2                        not read                         not read  not run   none     78,733    not read
lane_cts_a to lane_cts_i  fd04206       clock tree     trees only                                                              not run   none
top_cts_a, top_cts_b      2f7c0ca       clock tree     trees only                                                              not run   none
top_place_5               bfab0ce       placement      -93.9                        not read                         not read  not run   none     47,309    not read
top_place_6               bfab0ce       placement      -51.4                        not read                         not read  not run   none     47,051    not read
lane_route_3              bfab0ce       GDS            -17.4                        -0.06                            +2.2      0         0        not read  18,942
top_cts_c to top_cts_e    bfab0ce       clock tree     -104.1                       -2.9                             +11.0     not run   none     56,728    not read
top_cts_f                 02c93c5       clock tree     -70.7                        -12.0                            +11.0     not run   none     not read  not read
top_route_4               02c93c5       global route   stopped, overflow                                                       stopped   none
top_route_5               02c93c5       GDS            -129.6                       -0.54                            -138.5    0         0        not read  not read
lane_eco_4                02c93c5       ECO            stopped, DRT-1231                                                       not run   none
lane_signoff_5            f6e7b45       sign-off       -17.4                        -0.06                            +2.2      0         0        not read  18,942
timer_correlation         3698582       timing only    -17.4                        flow matches sign-off to 1.6 ps                      none     none
top_cts_g                 3698582       clock tree     trunk on M4 and M5, stopped                                             not run   none
lane_eco_5                3698582       ECO            stopped, DRC report path                                                not run   none
lane_eco_6                12e90c7       GDS            +13.3                        0.0                              +7.9      0         0        94,105    not read
lane_signoff_6            12e90c7       sign-off       +13.3                        0.0                              +7.9      0         0        94,105    not read
top_cts_h                 12e90c7       clock tree     -74.4                        -0.92                            +11.0     not run   none     56,028    not read
top_route_6               12e90c7       GDS            -56.2                        -0.29                            -57.2     0         0        not read  141,206
top_signoff_6             12e90c7       sign-off       -56.2                        -0.29                            -45.0     0         not run  not read  not read
top_place_7               81c4c01       placement      -94.2                        not read                         not read  not run   none     47,521    not read
top_cts_i                 c76fd97       clock tree     -80.8                        -1.20                            +10.6     not run   none     not read  not read
top_route_7               c76fd97       GDS            -43.8                        -0.12                            -34.4     0         0        not read  141,294
top_signoff_7             c76fd97       sign-off       -43.8                        -0.12                            -34.4     0         not run  not read  not read
top_eco_2                 ecdc792       ECO, GDS       -11.6                        -0.01                            +7.7      0         87       not read  not read
top_signoff_8             ecdc792       sign-off       met                          0                                -21.0     0         not run  not read  not read
top_place_8               ecdc792       placement      -24.1                        not read                         not read  not run   none     47,924    not read
top_cts_j                 ecdc792       clock tree     -97.5                        -2.97                            +5.8      not run   none     56,424    not read
top_route_8               ecdc792       GDS            -52.2                        -0.17                            -63.1     0         0        not read  not read
top_grid_3                ec2d595+grid  placement      -44.9                        -2.64                            not read  not run   none     47,782    not read
top_close_1               c2cc881       closing, GDS   +8.1                         0.0                              +4.5      0         0        not read  not read
top_signoff_9             c2cc881       sign-off       met                          0                                met       0         54       not read  not read
top_place_9               e1c88db       placement      -35.2                        not read                         not read  not run   none     46,933    not read
top_cts_k                 e1c88db       clock tree     -113.0                       -1.75                            +10.3     not run   none     58,713    not read
top_cts_l                 4557b3d       clock tree     -28.5                        -0.16                            +10.3     not run   none     57,081    not read
top_route_9               4557b3d       GDS            +13.3                        0.0                              -12.6     0         0        not read  141,278
top_record_9              c3e8587       sign-off       met                          0                                met       0         not run  not read  not read
top_route_10              c3e8587       GDS            +7.7                         0.0                              -21.8     0         0        not read  not read
top_route_10_phys         c3e8587       sign-off, ir   not run                                                       not run   not run   0        not read  not read
top_eco_3                 c3e8587       ECO, GDS       +6.7                         0                                +8.0      0         211      not read  not read
top_close_2               c3e8587       closing, GDS   +6.3                         0                                +3.7      0         0        not read  not read
top_signoff_10            e7e752b       sign-off       +6.3                         0                                +3.7      0         1        not read  not read
top_close_2_ocv           0792cfe       sign-off       -12.6                        -0.01                            +3.7      not run   not run  not read  not read
lane_release_6            45f2bcc       sign-off       +13.3                        0.0                              +7.9      0         0        94,105    not read
top_route_11_trial        417ea2a       detailed rte   -0.1                         -0.0001                          +12.2     0         0        58,553    not read
release_1_0 partition     0159cd2       sign-off       +10.7                        0.0                              +8.1      0         0        not read  not read
release_1_0 top           0159cd2       ECO, slack     -3.9                         -0.055                           +6.4      0         0        not read  not read
release_1_0 top close     7fdd825       closing, GDS   +7.2                         0.0                              +5.9      0         0        not read  not read
release_1_0 lane signoff  7fdd825       sign-off       +10.7                        0.0                              +8.1      0         0        not read  not read
release_1_0 top signoff   7fdd825       sign-off       +7.2                         0                                +5.9      0         0        not read  not read
release_1_0 lane release  e922bc8       release bars   +10.7                        0.0                              +8.1      0         0        not read  not read
release_1_0 top release   e922bc8       release bars   +7.2                         0                                +5.9      0         0        not read  not read
lane_mend_1               0b3150a       sign-off       +9.6                         0.0                              +7.8      0         0        93,967    not read
lane_mend_2               267a447       sign-off       +3.3                         0.0                              +4.3      0         0        93,982    not read
lane_mend_2 again         472b67e       sign-off       +3.3                         0.0                              +4.3      0         0        93,982    not read
top_mend_1 place          472b67e       placement      -35.7                        -0.24                            +19.5     not run   none     49,305    not read
top_mend_1 route          472b67e       GDS            -12.1                        -0.012                           -20.1     0         0        not read  not read
top_mend_1 ECO            8480894       ECO, slack     +7.9                         0.0                              +2.7      0         964      not read  not read
top_mend_1 close          8480894       closing, GDS   +8.9                         0.0                              +3.8      0         0        not read  not read
top_mend_1 signoff        8480894       not ended      met (slack)                  0                                met       0         routing  not read  not read
lane_mend_3 place         4486bf1       placement      -47.1                        -0.156                           +17.7     not run   none     90,346    not read
lane_mend_3 route         4486bf1       GDS            -49.7                        -0.884                           -3.2      0         0        not read  not read
lane_mend_3 ECO 1         e9e065d       ECO, GDS       -29.9 (flow)                 -0.047                           +0.2      0         2,693    not read  not read
lane_mend_3 ECO           4fbebea       ECO, GDS       -29.9 (flow)                 -0.047                           +0.2      0         0        not read  not read
lane_mend_3 signoff       4fbebea       sign-off       -29.9                        -0.047                           -1.7      0         0        not read  not read
lane_mend_3 port 1        fda9c49+port  round, GDS     -61.4 (flow)                 -1.226                           -60.3     0         0        not read  not read
lane_mend_3 port 2        fda9c49+port  round, GDS     -76.3 (flow)                 -1.550                           -86.1     0         0        not read  not read
lane_mend_3 port 3        fda9c49+port  round, GDS     -29.9 (flow)                 -0.070                           -85.0     0         0        not read  not read
lane_mend_3 port 4        fda9c49+port  round, GDS     -81.1 (flow)                 -0.168                           -100.7    0         0        not read  not read
lane_mend_3 port 5        fda9c49+port  round, GDS     -29.9 (flow)                 -0.051                           -33.0     0         0        not read  not read
lane_mend_3 port 6        0aaed44       round, GDS     -29.9 (flow)                 -0.080                           -76.6     0         0        not read  not read
top_mend_2 place          4fbebea       placement      -18.2                        not read                         not read  not run   none     49,590    not read
top_mend_2 cts            4fbebea       clock tree     -59.7                        -9.9                             +11.7     not run   none     60,186    not read
top_mend_2 route          4fbebea       GDS            +3.1 (flow)                  0.0                              -27.2     0         0        not read  not read
lane_mend_4 route         98de842       GDS            -45.2 (flow)                 -0.73                            -26.3     0         0        not read  not read
lane_mend_4 close         5a98140       closing, GDS   -25.7 (flow)                 -0.026                           +8.0      0         0        not read  not read
lane_mend_4 signoff       e8ac3d5       sign-off       -25.7                        -0.026                           +8.0      0         0        not read  15,209
lane_mend_5 route         e8ac3d5       GDS            -61.1                        -0.72                            -20.4     0         0        not read  not read
lane_mend_5 ECO           e8ac3d5       ECO, GDS       -60.5 (flow)                 -0.061                           -0.1      0         0        not read  not read
lane_mend_5 close 1       ab51f93       closing, GDS   -26.5 (flow)                 -0.027                           +8.0      0         0        not read  not read
lane_mend_5 close 2       6ef8e4f       closing, GDS   +1.7 (flow)                  0.0                              +5.1      0         0        not read  not read
lane_mend_5 signoff 1     6ef8e4f       sign-off       +1.7                         0.0                              +5.1      0         0        94,570    15,305
lane_mend_5 mend          c53b10b       elec. round    +5.1 (flow)                  0.0                              +8.0      0         0        not read  not read
lane_mend_5 signoff 2     6a4472e       sign-off       +5.1                         0.0                              +8.0      0         0        94,570    15,307
top_cts_m, top_cts_n      566a5a1+skew  clock tree     -29.8, -29.1                 tree only                        +11.6     not run   none     61,404    not read
lane_mend_6 route         566a5a1       GDS            -61.1                        -0.72                            -20.4     0         0        not read  not read
lane_mend_6 ECO           566a5a1       ECO, GDS       -60.5 (flow)                 -0.061                           -0.1      0         0        not read  not read
lane_mend_6 port          566a5a1       round, GDS     -60.5 (flow)                 -0.061                           -0.1      0         0        not read  not read
top_route_12              e37af6a       clock tree     -85.8 (placement)            not read                         +11.7     not run   none     59,773    not read
top_route_12 repaired     fe086c4       placement      +1.6                         0.0                              +20.1     not run   none     49,553    not read
========================  ============  =============  ===========================  ===============================  ========  ========  =======  ========  ==========

Records:

* ``lane_place_1.rst``: the partition's first placement on its measured
  outline, and the stall path that it found.
* ``lane_place_2.rst``: the same with the stall registered at the pin, and
  the report-select path that is now the worst.
* ``top_place_1.rst``: the top's first placement on the 840 x 280 um die.
* ``lane_place_3.rst``: the partition with its lane number, report select
  and BIST start registered at the pin; one endpoint misses by 32.6 ps.
* ``top_place_2.rst``: the top with the reset, pass-busy and FIFO read
  fixes, and the scan port paths that it found.
* ``top_place_3.rst``: the top with the scan outputs held low outside test
  mode; both levels within 5% of the period.
* ``lane_route_1.rst``: the partition through its clock tree, routing and
  GDS, with no DRC marker.
* ``top_cts_1.rst``: the top's clock trees, 1,019 ps of insertion delay, and
  why detailed routing was not started.
* ``lane_place_4.rst``: both levels placed from the frozen RTL of commit
  18e48e4, within 5% of the period.
* ``top_cts_3.rst``: the top's clock trees 3 to 8 (gate cloning, gates hung
  on the leaves, the tree builder's options) and the partition's cloned
  pipeline gate (``lane_cts_2``).
* ``lane_route_2.rst``: the partition to GDS with repair at global route;
  setup -23.8 ps and hold -0.0 ps after extraction.
* ``lane_signoff_2.rst``: the partition's whole sign-off, OPEN on slack and
  electrical, IR drop met.
* ``top_signoff_3.rst``: the top's whole sign-off on its routed layout, the
  stale pending rows and the open items with their causes.
* ``lane_eco_2.rst``: two ECO rounds of the partition on sign-off's own
  extraction, and its whole sign-off, SIGNOFF PASS (``lane_signoff_4``).
* ``top_eco_1.rst``: the top's ECO round (relink, M7 stubs, scan output
  buffers) and why its hold repair was dropped.
* ``lane_eco_1.rst``: the ECO stage on the routed partition, and why it did
  not finish.
* ``top_route_3.rst``: the top to GDS, and the hold repair that stalled the
  two route stages before it.
* ``top_signoff_3.rst``: the top's whole sign-off run.

The pictures are written by ``flow/scripts/picture.tcl``:
``pusch_combiner_routed.png`` from the routed database of ``top_route_3``,
``combiner_lane_routed.png`` from the final database of ``lane_route_1`` and
``combiner_lane_placed.png`` from the placed database of ``lane_place_2``,
``pusch_combiner_release_eco.png`` from the release build's top after its
ECO round and ``pusch_combiner_release.png`` after its closing round
(``runs/release_1_0.rst``), ``pusch_combiner_mend.png`` from ``top_mend_1``
after its closing round, ``combiner_lane_mend_3.png`` from the final
database of ``lane_mend_3`` after its ECO round and
``pusch_combiner_mend_2.png`` from the final database of ``top_mend_2``
before its rounds, ``combiner_lane_port.png`` from the final database of
``lane_mend_3`` after its port clock round (``lane_mend_3 port 6``),
``combiner_lane_mend_5.png`` from the final database of ``lane_mend_5``
after its electrical round
(``PICTURE_DB=... PICTURE_PNG=... QT_QPA_PLATFORM=offscreen openroad -no_init
-exit flow/scripts/picture.tcl``, with ``FLOW_LEVEL`` and ``FLOW_OUT`` set as
for the flow's stages).

* ``lane_cts_trials.rst``: where the partition's 377 ps of insertion went,
  and the trials that took its tree to 235 ps on the estimate.
* ``top_cts_trials.rst``: the top's repeated trunk and taps, the taps of the
  clock gates and the three placements of the links' gates.
* ``top_place_5.rst``: the links' interface cells held at the partition
  pins through global placement.
* ``lane_route_3.rst``: the partition's wide tree rule, which left global
  routing in overflow, and the routing of record without it.
* ``lane_eco_4.rst``: the partition's ECO round on sign-off's extraction,
  stopped on DRT-1231.
* ``lane_signoff_5.rst``: the partition's whole sign-off with the new tree,
  every clock item passing, slack and electrical open.
* ``top_route_5.rst``: the top's routing of the new tree, its overflow with
  the wide rule everywhere, and its hold at the fast corner.
* ``timer_correlation.rst``: one path traced in the flow's timer and in
  sign-off's, and the order of reading that made the port paths differ.
* ``lane_eco_6.rst``: the partition's ECO rounds through DRT-1231.
* ``lane_signoff_6.rst``: the partition's sign-off of record, SIGNOFF PASS.
* ``top_route_6.rst``: the top routed with the trunk on M6 and M7 and the
  taps balanced on global routes, pictured in ``pusch_combiner_route_6.png``.
* ``top_signoff_6.rst``: a partial sign-off run of that top.
* ``top_route_7.rst``: the first top built by make on the signed-off
  partition's views, with the link registers held at their pins and the
  gates of each tap balanced against each other (``top_place_7``,
  ``top_cts_i``).
* ``top_grid_2.rst``: an own solver study of the top's grid on the placed
  ``top_route_7``, which located the drop at the west FIFO register files
  (not built into the flow).
* ``top_eco_2.rst``: the top's ECO round on ``top_route_7``, the first on the
  final database, and the markers its hold buffers left.
* ``top_route_8.rst``: the top with each link's middle stages held as one
  block halfway along their path (``top_place_8``, ``top_cts_j``), better
  through global routing and worse once extracted.
* ``top_close_1.rst``: the top's closing round on ``top_eco_2`` (clock
  leaves split, delay cells on the scan inputs that sign-off found short,
  the router's markers rerouted) and its whole sign-off ``top_signoff_9``.
* ``top_clock_trace.rst``: where ``top_route_8``'s clock lost 41 ps (the
  trunk's middle net, detoured by the router beside a link block).
* ``top_route_9.rst``: the top with the FIFO files under the bump column,
  the link blocks below the trunk's band and the chains stitched again
  (``top_place_9``, ``top_cts_k``, ``top_cts_l``), pictured in
  ``pusch_combiner_route_9.png``.
* ``top_grid_3.rst``: the FIFO register files under the first bump column
  with a grid of their own, built into the flow and judged on the placed
  top with the own solver (``VDD`` 1.71%, ``VSS`` 1.49%, estimates).
* ``top_record_9.rst``: the figures of ``top_close_1`` written to
  ``signoff.csv`` by a run of the four checks that give them.
* ``top_route_10.rst``: the top rebuilt from its tree with the trunk at
  three times the minimum width, sign-off's static drop and DRC of it
  (``top_route_10_phys``), its ECO round (``top_eco_3``, read by sign-off's
  slack check) and closing round (``top_close_2``), and the flat check,
  pictured in ``pusch_combiner_route_10.png``.
* ``top_signoff_10.rst``: the whole sign-off of ``top_close_2`` (26 checks
  pass, one M6 routing marker, the static drop on ``VDD`` open), its
  figures recorded; the flat check with its scan shift fix (``checks_11``);
  the exit criteria on its netlist (``exit_close2``); and the partition
  views' missing on-chip variation, with sign-off's slack on the views
  that carry it (``top_close_2_ocv``) and the hand-off views built from the
  same layout (``views_close2``).
* ``lane_release_6.rst``: the partition of record under the release bars
  (SIGNOFF PASS, its figures equal to the record).
* ``bench_fault_1.rst``: a FIFO fault planted by the bench for the
  ``fifo_check`` mutant, which the design check refuses (bench/inside).
* ``top_route_11_trial.rst``: the top's stages run to detailed route on
  the current scripts and tree-stage partition views, to find faults in
  the trunk's new spacing and the port buffers before the release build.
* ``top_ir_trace.rst``: where the top's drop on ``VDD`` is spent, from
  sign-off's voltage map of release 1.0 (``scripts/ir_trace.py``).
* ``release_1_0.rst``: the release build, ``make signoff`` from an empty
  build folder, with the time of each stage, both levels' whole sign-off
  and release-bar runs, the own checks, gate-level runs, exit criteria and
  views on its final databases.
* ``rtl_mend_1.rst``: the seven RTL mends after release 1.0 with the
  tests that show them and the checks run on the mended RTL, and the
  partition laid out again from it (``lane_mend_1``, whose sign-off failed
  on clock pin slew and on the record, and ``lane_mend_2`` with the leaf
  split in its ECO round, SIGNOFF PASS).
* ``top_mend_1.rst``: the top laid out from the mended RTL on
  ``lane_mend_2`` by ``make signoff``, with its ECO round's stuck router,
  the closing round that cleared it, the top's whole sign-off with
  ``--record``, the own checks, gate-level runs, exit criteria and views;
  ``lane_mend_2 again`` is the partition's whole sign-off beside it.
* ``rtl_mend_2.rst``: the four RTL mends of findings D8 to D11 (a fresh
  stream after a flush, first touches in any pass by touch marks, the BIST
  handshake and a ``rst_core_n`` that only ``clk_fe`` samples), the tests
  that show them and the checks run on the RTL, and the partition laid out
  again from it (``lane_mend_3``), with its first ECO round, whose router
  was left with 2,693 markers after a stop in the same session, the round
  again with routing passes in sessions of their own, and the partition's
  whole sign-off of that layout (SIGNOFF FAIL: slack, clocks,
  electrical); studies of the port registers' clock, the port clock
  round's six tries (``lane_mend_3 port 1`` to ``6``) and the closing round
  written after it.
* ``mend_build.rst``: the build of this RTL from synthesis after the loss
  of ``lane_mend_3``'s folder: why the partition's tree had to change (the
  tree builder's delay buffer chains), the chain alignment of the tree
  stage (``lane_mend_4``, the ungated chain alone, through its rounds and
  a whole sign-off without record: SIGNOFF FAIL on slack, clocks,
  electrical, ir and record; ``lane_mend_5``, every chain), a study of the
  top on ``lane_mend_4``'s views, and ``lane_mend_5``'s rounds: the banks'
  clock delay buffers made smaller for the static drop, the BIST result
  register clocked later ahead of the closing round's repair, the
  electrical round, and the partition's whole sign-off of its final
  layout (``lane_mend_5 signoff 2``, SIGNOFF PASS); the top's placement and
  tree on the closing round's views.
* ``clean_build.rst``: the build of this RTL from an empty build folder
  (``lane_mend_6``, stage by stage as far as it went), the top's setup at
  placement on three sets of the partition's views and the cause of its
  spread, the setup repair that the top's placement stage now makes, and
  the top's tree on the routed partition's views (``top_route_12``).
