# pusch_combiner

The block is the uplink NTN PUSCH repetition combiner of a LEO satellite gNB
baseband ASIC. It takes the post-FFT subcarriers of two receive ports on four
ingress lanes, derotates them by the phase that a shared second-order loop
predicts for each UE, accumulates PUSCH repetitions over bundles of 4 to 32
slots with DMRS bundling, and streams the joint channel estimate and the
combined symbols to the equalizer on one 256-bit stream. It is built in ASAP7
at 1.0625 GHz as four copies of a hardened partition (`combiner_lane`) under a
top (`pusch_combiner`), with 22 SRAM macros.

![pusch_combiner laid out from this commit's RTL, cell density](runs/pusch_combiner_mend_2.png)

The picture is the top laid out from this commit's RTL (`top_mend_2`,
commit 4fbebea), routed to GDS on the partition after its ECO round
and not yet through its own rounds: the four partitions stand in a row
along the north edge, the FIFO register files at the west edge (three
under the first bump column), the loop state and allocation memories in
the middle of the south strip and the merge at the east edge. That
partition (`lane_mend_3`) is pictured in
[runs/combiner_lane_mend_3.png](runs/combiner_lane_mend_3.png), the top
laid out from the previous RTL after its closing round (`top_mend_1`) in
[runs/pusch_combiner_mend.png](runs/pusch_combiner_mend.png) and release
1.0's top in
[runs/pusch_combiner_release.png](runs/pusch_combiner_release.png).

## Where the design stands

The RTL at this commit is not the RTL of release 1.0. Eleven faults were
shown by worked cases, findings D1 to D7 against release 1.0's RTL and D8
to D11 against the RTL that mended them (`doc/design_review.rst`), and
each was mended at its cause:

- A lone reset of either pin, of any width, reaches both halves of every
  ingress FIFO through a flush handshake, and a `rst_core_n` that only
  `clk_fe` samples flushes as a lone `rst_fe_n` instead of dropping beats.
- After a flush or BIST the four lanes resume on one slot, whether the
  source goes on with its streams or starts all four afresh. Each lane's
  first data beat after the flush tells the two apart.
- The handshakes between the clock domains, BIST's FIFO backgrounds among
  them, come out of any lone reset at rest.
- Flag events and `CLEAR` act in stream order, and a result beat keeps its
  slot's flags however long the egress holds it.
- A sleep drops every bundle in progress with `bundle_lost`, and both
  levels read `ALLOCS` from one package.
- A bank word's first touch is the first beat of its bundle that reaches
  it, in whatever pass. The partition keeps a touch mark for each word.
- The write-back queue takes the add stage's sum, so that a symbol that
  ends inside an allocation cannot starve a bank's write-back.

Each case is in the testbench, fails on the RTL before its mend and passes
now (`runs/rtl_mend_1.rst`, `runs/rtl_mend_2.rst`). On this commit's RTL
the top's bench (12 runs, 16 of 16 items), coverage and mutants, the
partition's bench, coverage and mutants, `make bench-allocs`, the model checks and
the proofs in `tests/proofs` pass, except the write-clock proof, which stays
undecided as before.

**Neither level is signed off on this commit's RTL yet.** The touch marks
add about 10,000 logic cells to each partition (80,960 against the bar of
85,500), so both levels are being laid out again by `make signoff`
(`lane_mend_3`, then `top_mend_2`). The partition is routed to GDS and
through its ECO round with 0 DRC (`runs/rtl_mend_2.rst`, commit 4fbebea).
Its whole sign-off gives **SIGNOFF FAIL** with 25 checks passed and three
failed:

- `slack`: setup -29.9 ps at SS on the lane BIST's `expected` to
  `bist_fail` (2 endpoints), and hold -1.7 ps at FF from the port
  `ctx_data[44]`.
- `clocks`: the port registers of `clk_core` spread 95.1 ps from their
  mean at SS (76.8 ps at FF) against 47.05 ps. The input registers behind
  the pipeline clock gate arrive about 70 ps before the output registers
  on the ungated register tree, which starts with five delay buffers that
  the tree builder put there to meet the gated trees.
- `electrical`: slew of up to 337.6 ps against 320 ps on 9 pins.

To mend the spread, `make signoff` now takes the partition through a port
clock round after its ECO round (`flow/combiner_lane/port_clock.tcl`). The
round moves the 255 port registers more than 35 ps late onto a clock
branch of their own, which the tree builder builds, tapped on the trunk
above the tree's second level. A closing round then repairs on sign-off's
extraction of that layout (`flow/combiner_lane/close.tcl`). Six tries of
the port clock round were run (`runs/rtl_mend_2.rst`). In each, the routed
branch came out 40 to 140 ps slower than the placement's estimate. In the
fifth, the tree builder's branch spread only 26 ps over its leaves, but
came 56 ps late. The sixth, which allows for that delay in its choice of
tap, puts every port register within -41.5 to +34.0 ps of the mean at SS
and -26.4 to +27.7 ps at FF on the flow's extraction (`lane_mend_3 port 6`,
at commit 0aaed44; pictured in
[runs/combiner_lane_port.png](runs/combiner_lane_port.png)). Its setup (-29.9 ps at SS) and
hold (-62.3 ps at SS, -76.6 ps at FF) are for the closing round, whose
first run stopped at its first step, the removal of 941 hold buffers from
the input ports' paths (GRT-0703 in the incremental global router). A new
whole sign-off of the partition has not run.

The top was laid out on this partition's views up to GDS (`top_mend_2`):
-18.2 ps of setup after placement, `clk_core` at 600.3 ps mean at SS
after the tree against 595 ps, and in its finishing stage, before its
ECO and closing rounds, 0 DRC, +3.1 ps of setup at SS and -27.2 ps of
hold at FF on the flow's extraction, with `clk_core` at 617.7 ps mean
(571.6 to 685.7 ps). It was not extracted by sign-off, and it will be
laid out again once the partition changes.

The figures below are therefore of the previous RTL, that of commit e0333cc,
unless a row names another run: the partition `lane_mend_2`
(`runs/rtl_mend_1.rst`) and the top `top_mend_1` (`runs/top_mend_1.rst`),
built by `make signoff JOBS=14` on 2026-12-26 from commit 8480894. The
top's whole sign-off of that build had not ended when its work stopped.

- `combiner_lane` was signed off on the RTL of e0333cc: its whole
  sign-off, run beside the top's, gives SIGNOFF PASS with 29 checks
  (setup +3.3 ps at SS, hold +4.3 ps at FF; the record check passes 17 of
  17 against `lane_mend_2`'s recorded figures).
- `pusch_combiner` was **not signed off** on that RTL: its whole sign-off
  (`--record`) had not ended when that build's work stopped. Of its checks, 22 had passed: lock,
  size, design, equiv, structure, bench (16 of 16), coverage, gatesim,
  mutants, crossings (13 of 13, the flush handshake's and slot counts'
  entries among them), rtl, placement, drc, lvs, grid, parasitics,
  electrical, slack (54 of 54; setup and hold met in every mode and
  corner), corners, sdc, macros and power; `routing` was still reading its tiles and had found router
  markers in one window over the west FIFO logic (38 in its first read:
  corner spacing, end-of-line and metal spacing on M3 and M4), which the
  flow's router had not reported; `ir`, `clocks`, `constrained`,
  `exceptions`, `levels`, `goals` and `record` had not reported.
  `runs/signoff.csv` therefore still holds release 1.0's `top_close_2`
  figures for the top.
- The project's own flat check passes setup and hold in every mode at SS
  and FF on the final netlists of both levels (func setup +2.5 ps at SS,
  hold +3.8 ps at FF) and misses the specification's clock targets:
  `clk_core` reaches its registers at 554.9 to 657.5 ps at SS against
  595 ps, with 102.6 ps of skew at SS and 112.0 ps at FF against 100 ps.
  The clamps and the physical check pass.
- The gate-level runs pass on the final netlists (scan shift of both
  levels, both resets, power-aware sleep, BIST). Of the exit criteria,
  isolation had passed when work stopped and the other parts had not
  run; the hand-off views were not built from this layout.

Every open item stands in `signoff/pending` with its figure, cause and the
attempts made on it.

## Release 1.0

Release 1.0 is the build of commit 7fdd825, of release 1.0's RTL:
`make signoff` in a clone of its own, from an empty build folder, on
2026-12-25 and 26. `runs/release_1_0.rst` gives its stages, figures and
the commits taken on the way. Its partition was signed off (SIGNOFF PASS,
29 checks, and under the release bars), and its top was not: 28 checks
passed and the static drop on `VDD` stayed open (2.25% against 2.0%); its
flat check missed the clock targets (insertion up to 662.6 ps against
595 ps, skew 104.7 ps at SS and 128.4 ps at FF against 100 ps). Its
layouts are not of this commit's RTL.

## Targets and results

Figures of the build of the previous RTL, that of commit e0333cc
(`lane_mend_2` and `top_mend_1`, `runs/rtl_mend_1.rst` and
`runs/top_mend_1.rst`, every stage current at commit 8480894), unless a row
names this commit's RTL (`runs/rtl_mend_2.rst`) or another run; runs are described in
[runs/](runs/README.rst). Release 1.0's figures are in
`runs/release_1_0.rst`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 3.99 subcarriers per cycle | 4.00 | sign-off `goals`, both levels |
| bench | every run passes | this RTL: 16 of 16 items (top, 12 runs), 15 of 15 (partition) | sign-off `bench` of each level, `runs/rtl_mend_2.rst` |
| mutants | 26 of 30, and 14 of 20 in control logic | this RTL: top 29 of 30 with one more proved equivalent (18 of 20 in control logic); partition 27 of 30 (19 of 20 in control logic) | sign-off `mutants`, `runs/rtl_mend_2.rst` |
| coverage | 90% of lines and branches | this RTL: top and partition pass (3 of 3 items each); previous RTL: partition 99.7% lines, 99.5% branches | sign-off `coverage`, `runs/rtl_mend_2.rst` |
| `clk_core` setup at placement | no worse than -47 ps | top -35.7 ps; partition -57.8 ps, **missed** (ideal clocks; the routed partition meets setup) | placement stages (`lane_mend_1`'s placement, which `lane_mend_2` keeps) |
| hold at placement | not negative | partition +17.5 ps, top +19.5 ps, ideal clocks | placement stages |
| cells a partition | limit's planned 57,000, bar 85,500 | this RTL: 94,570 after synthesis, 80,960 logic cells (the size check's figure); previous RTL: 83,109 and 70,981 | sign-off `size`, `runs/rtl_mend_2.rst` |
| cells in the top | limit's planned 33,000, bar 49,500 | 46,816 after synthesis, within the bar (the size check passes; its figure was not read before the stop) logic cells (the size check's figure) | top sign-off |
| `ALLOCS` | 8, accepted 6 to 10 | 8, both levels from the package `cmb_sizes`; the top built at 10 passes its case (`make bench-allocs`) | `runs/rtl_mend_1.rst` |
| partition utilization | 53% at the start | 56% after placement (the flow's figure), 54.0% of the area free of macros and halos in the routed partition | partition placement, `make check-physical` |
| SLVT share | at most 25% | partition 0.7%, top 1.5% (finishing stages, fill included); 1.2% and 4.8% (over both levels 1.7%) without fill | finishing stages, `make check-physical` |
| die | about 3 to 1; 32,300 and 235,200 um2 | top 840 x 280 um (235,200 um2, aspect 3.00), partition 32,300 um2 | `make check-physical`, sign-off `goals` |
| channels | at most 12 um | 10.02 um between partitions | `make check-physical` |
| partition to GDS | routed, no DRC marker | sign-off's routing check: 0 rule violations, 0 opens, 0 shorts; DRC and LVS pass | partition sign-off |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (the record check passes 17 of 17 on the figures that `lane_mend_2`'s run wrote) | partition sign-off in this build |
| partition setup, hold (routed) | not negative | +3.3 ps (SS), +4.3 ps (FF) | partition sign-off |
| partition clock | 230 ps of tree | 257.4 ps mean at SS (232.5 to 293.7 ps) in the flow's finishing stage; port registers within 33.1 ps of their mean (SS, sign-off's bar 47.05 ps); clock-pin slew 50.0 ps (TT) | partition finishing stage and sign-off |
| insertion delay, skew (whole chip, flat) | 595 ps, 100 ps, port registers 30 ps | `clk_core` 554.9 to 657.5 ps (SS, mean 583.6 ps), **missed**; skew 102.6 ps (SS) and 112.0 ps (FF), **missed**; port registers within 9.7 ps (SS) and 19.2 ps (FF) of their mean, `clk_fe`'s within 7.9 ps, met. Sign-off's own clock check had not reported at the stop | flat check, top sign-off |
| flat timing across the hierarchy (own check) | not negative | func setup +2.5 ps (SS), hold +16.1 ps (SS) and +3.8 ps (FF); func_cmb_off setup +8.9 ps (SS), hold +3.8 ps (FF); scan_shift hold +16.1 ps and +3.8 ps; the check fails on the clock targets alone | flat check |
| top to GDS | routed, no DRC marker | 0 router markers in the flow's router after the closing round; sign-off's DRC and LVS pass; sign-off's routing check had found markers in one window at the stop (see above) | top sign-off |
| top sign-off | SIGNOFF PASS | **not signed off**: the whole sign-off had not ended at the stop; 22 checks had passed, `routing` had found markers, 7 checks had not reported | top sign-off |
| top setup, hold (routed) | not negative | met in every mode and corner (sign-off's `slack`, 54 of 54 items); the flow's finishing stage reads +8.9 ps setup (SS), +3.8 ps hold (FF) | top sign-off |
| static IR drop | 0.4% in a partition, 2.0% in the top | partition 0.30% `VDD`, 0.28% `VSS`; top not read on this layout (release 1.0: `VDD` 2.25%, **missed**, `VSS` 1.95%, `VDD_CMB` 1.28%); all estimates on the memories' assumed powers | both sign-offs |
| power | | 50.4 mW a partition, not read on this layout (release 1.0: 264.7 mW) the top with four partitions, in the workload (macros from their views: estimates) | both sign-offs |
| constraints | clean `sdc`, `constrained`, `exceptions` | pass at the partition; the top's had not reported at the stop (its early check passes in CI) | both sign-offs |
| clock crossings | every crossing listed, with its structure | pass at both levels (top 13 of 13 items) | both sign-offs |
| clamps against the UPF | every partition output through one clamp, enabled by the net the UPF names | pass on the final netlists (`make checks`); the exit criteria's part had not run at the stop | `make exit-criteria` |
| isolation | no top output unknown while `VDD_CMB` is off; sleep and wake in the specified order; outputs match the model after wake | pass, on the final netlists; its self-test had not ended at the stop | `make exit-criteria` |
| scan chains | every chain shifts | all 19 chains shift on both levels' final netlists | `make gatesim`, `make exit-criteria` |
| BIST | all 22 macros pass | `bist_done` with `bist_fail` 0 on both levels' final netlists (`make gatesim`); the fault runs of the exit criteria had not run at the stop | `make exit-criteria` |
| four-state reset, power-aware sleep | no unknown control output; outputs match the model after wake | pass (the four-state reset run counts 42 egress beats with unknown content, which it does not judge) | `make gatesim` |

In release 1.0 the drop on `VDD` was the top's one open sign-off item;
on this layout sign-off had not read it at the stop. The flat check's clock
targets are the project's other open item. Runs `top_cts_a` to
`top_cts_l` and `top_route_5` to `top_route_10` record what was tried on
the tree, and `top_grid_1` to `top_grid_3` on the grid.

Known weaknesses:

- Where the bank regions of two bundles in progress overlap, the first
  pass of the later one clears the earlier one's touch marks there, so the
  earlier bundle's next beat on such a word starts it from zero, whether or
  not the later bundle takes beats there (specification, Accumulation). A
  first touch by bundle as well as by word would need marks for every
  bundle in progress. Release 1.0 left such words alone unless the later
  bundle wrote them.
- A source that goes on with its streams across a flush, and has stopped
  every lane exactly at a slot start with one lane a whole slot ahead of
  another, looks like a source that starts afresh. Its lanes then resume a
  slot apart (integration notes, Resets). This needs slots of at most 67
  beats a lane.
- The touch marks' walk over a slot's contexts takes 9 cycles (11 at ten
  contexts) after a slot start, and the next slot start must come later,
  which an assertion checks. The closest slot starts in the bench were 44
  cycles apart; the floor read from the RTL, about 19 cycles, is an
  estimate.
- A reset of both pins must hold both low together for at least four
  cycles of each clock (integration notes, Resets). A shorter overlap can
  reset the flush handshake in one domain only; the design does not
  tolerate it.
- The ready bound after a lone `rst_fe_n` (`s_axis_*_tready` high by the
  fourth `clk_fe` edge after the release, or the tenth after the pin fell,
  whichever is later) was measured on the RTL at 941 and 1017 ps over 2,280
  pulses of 1 to 40 cycles and equals the worst case found, with no margin;
  the bench checks it at those periods only. A beat that the core has
  already read when the flush comes is processed, and the model does not
  follow that, so the bench's short pulses start where it does not matter.
- The slot start counts of the realignment are four bits, so flushes that
  follow each other without a slot start between them could wrap them.
- The crossing entries of the flush handshake and the slot start counts
  are judged by sign-off's `crossings` check on the top's final netlist
  (it passes, 13 of 13 items); the check reads structure only, and the
  handshake's timing across the two clocks rests on the bench and the
  proof `fifo_reset_overlap`.
- The gate-level four-state reset run on the final netlists counts 42
  egress beats with unknown content, which that run does not judge
  (`tests/gatesim/README.md`); their source was not traced
  (`runs/top_mend_1.rst`).
- The gate-level reset cases place the front-end reset on the beat for
  which the RTL's output matched the model's (199 taken for 198 fired, 99
  for 99), not on a trace.

- The partition's setup at placement (-57.8 ps with ideal clocks) misses
  the specification's -47 ps, on bits of `u_report/rpt_data` behind the
  fan-out of `report_select[4]` (219 loads through a chain of four
  buffers); the routed partition meets setup in sign-off and no attempt
  was made on the placement figure. The top, which missed it in release
  1.0 (-57.4 ps), now reads -35.7 ps.
- The ECO and closing rounds route once in their own session and leave a
  router stop on a pin without an access point (DRT-1231), or any marker,
  to routing passes, each in a new openroad session
  (`flow/scripts/route_pass.tcl`); three passes with markers left stop
  make. A retry in the same session had left 964 markers on the top's
  round and 2,693 on the partition's (`runs/top_mend_1.rst`,
  `runs/rtl_mend_2.rst`). Why the router stops on such a pin was not
  traced.
- A sign-off run of make that fails writes no key, so a resumed `make
  signoff` repeats the run of the top's ECO layout (32 minutes) whenever
  that layout misses slack, as the release's did. The release ran the
  rest of the recipe by its targets instead.
- In the release build the own checks' failure on the clock targets
  stopped `signoff-side` before the gate-level runs and exit criteria,
  which were then run by their targets on the same databases; since
  commit 94d0960 each part runs to its end.
- A Verilator compile killed for memory left a background step that wrote
  the bench's binary after the recipe had failed, and make took that
  binary as current on the next run; the release's scan part was run
  again only after the binary was removed.
- The closing round sizes the delay cells of the scan inputs behind one
  gate clone from sign-off's reports, since the flow's timer reads that
  clone's clock net without parasitics (STA-1650, a flat name with a
  slash).
- `runs/signoff.csv` holds the figures of `lane_mend_2` (written by its
  whole sign-off with `--record`) and, for the top, still those of
  release 1.0's `top_close_2`; the top's run with `--record` on
  `top_mend_1` had not ended at the stop.
- The design review of the FIFO files' move (findings F1 to F6 in
  `doc/design_review.rst`) foresaw that sign-off would read more drop than
  the own solver: it read 1.32 times as much, and where the remaining drop
  is spent was not traced.
- Mutants of the partition that survive its bench in the draw of this
  RTL (27 of 30 caught, 19 of 20 in control logic): the clear of
  `add_written` stuck at 0 in `lane_accumulator.sv`, the reset of
  `load_valid` (`combiner_lane.sv`) held off, `last_address` stuck at 1 in
  the partition's BIST, and the touch marks' whole-bank flag stuck at 0,
  which no accepted `ALLOC` sets. None has a better test yet.
- The clause of the first-touch rule for an odd beat right behind its
  word's first-touch even beat changed no output of the bench when it was
  removed by hand, since that beat's correlation term is zero either way.
  Only the report's reference flag can differ, and no case shows it.
- Mutants that survive the top's bench: `wclk` inverted at one FIFO macro
  (equivalent by a written argument in `tests/proofs`, whose formal proof
  stayed undecided), the BIST controller's `fifo_check` stuck at 0 (a real
  miss of the bench, caught only by the BIST fault run), and a scheduler
  select that changes only loop-state bits 127:96 (proved equivalent in
  `tests/proofs`).
- The bench cannot see X on outputs (Verilator is two-state) or test mode
  and scan; the gate-level runs under `tests/gatesim` cover these.
- The short-slot cases pass with their events placed on the beats that the
  design took, read from an RTL trace, so they hold for this RTL's timing.
- The flow's timer reads the partition's slack as sign-off does to within
  1.6 ps on port paths, and the top's rounds read sign-off's own
  extraction (`runs/timer_correlation.rst`).
- The finishing stage looks for the partition's GDS beside make's views
  folder only.
- The tree builder's clock-net repair cloned a clock gate without its
  clock; the tree stage reconnects such clones and every stage checks
  every clock gate's pins, but the builder's behaviour itself was not
  changed.
- The partition's tree routes at the default width: the wide rule on its
  upper nets left global routing in overflow (`lane_route_3`).

## Hand-off views

`make views`, the last step of `make signoff`, writes them into
`build/views` from the final databases and sign-off's run folders, with a
`MANIFEST` of each file's source, size and checksum; none is committed.
Each part has its own target, and `doc/integration.rst` describes the
files. In release 1.0 it wrote 35 files in 10 minutes.

| view | files | target |
|---|---|---|
| GDS of the partition, and of the top with the partitions merged | `combiner_lane.gds`, `pusch_combiner.gds` | `make views-gds` |
| LEF abstracts of both levels | `combiner_lane.lef`, `pusch_combiner.lef` | `make views-abstract` |
| Verilog netlists without and with supply pins | `*.v`, `*_pg.v` | `make views-abstract` |
| Liberty of each level at SS, TT and FF, one corner a session, from an SDC without `set_driving_cell` | `*_slow.lib`, `*_typ.lib`, `*_fast.lib` | `make views-liberty` |
| SPEF of each level at SS, TT and FF, from sign-off's extraction | `*_SS.spef`, `*_TT.spef`, `*_FF.spef` | `make views-spef` |
| SDC of each level for each mode | `*_func.sdc`, `pusch_combiner_func_cmb_off.sdc`, `*_scan_shift.sdc` | `make views-sdc` |
| UPF | `pusch_combiner.upf` | `make views-upf` |
| scan chains in shift order | `*_scan_chains.txt` | `make views-scan` |
| static IR drop of each rail at each level, from sign-off, estimates marked | `ir/*_ir.txt`, `ir/*.voltage.csv` | `make views-ir` |

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
Verilator, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, the sign-off step's self-test, bench and mutants, the bench on the top built with `ALLOCS = 10`, the partition through global placement, early constraint checks of both levels, and the floorplan check |
| `make signoff` | both levels to GDS with their ECO and closing rounds, the whole sign-off of each (the partition's beside the top's build), the own checks, gate-level runs and exit criteria (beside the top's whole sign-off, with the highest out-of-memory score and a rerun after a kill), and the hand-off views; each sign-off run is keyed (`scripts/signoff_step.sh`), so a resumed `make signoff` repeats no finished one |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the top, and lock, design, bench and coverage on the partition |
| `make bench-allocs` | builds the testbench with both levels at `ALLOCS = 10`, from a copy of the package `cmb_sizes` (`scripts/bench_allocs.mk`), and runs it on `tests/cases/allocs10` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-check` | the model's self-test and the bank schedule check |
| `make lane-place`, `make top-place` | each level through placement |
| `make checks`, `make gatesim` | the project's own checks (clamps against the UPF, physical figures, flat timing) and gate-level simulations |
| `make exit-criteria` | isolation, clamps, BIST on all 22 macros and the scan shift on the final netlists of both levels |
| `make views` | the hand-off views from the final databases into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, UPF, IR report); `doc/integration.rst` describes them |

Continuous integration runs `.ci/run`, which calls `make ci`.

Each layout stage's output in `build/flow` has a stamp beside it
(`place.odb.stamp`) that holds a hash of the stage's scripts and the files
they source, its settings, SDC, RTL and recipe environment and the upstream
stage's key, and make reruns the stage only when that hash changes. A
`build/` folder restored with its file dates under a fresh checkout therefore
redoes only the stages whose inputs changed, while an empty one runs them all.
The tools and the PDK are not part of the key, so you must remove `build/flow`
after you update them.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review |
| `model/` | bit-exact reference model, bank schedule check |
| `rtl/` | `common/` wrappers, `lane/` the partition, `top/` the top |
| `sim/macros/` | simulation models of the three SRAM macros |
| `tb/`, `tests/` | testbench, case generator and generated cases |
| `flow/` | ORFS configuration, SDC by mode, the project's Tcl stages |
| `signoff/` | sign-off configurations and the specification's limits |
| `upf/` | power intent |
| `runs/` | run table, run records and the layout picture |
