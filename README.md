# pusch_combiner

The block is the uplink NTN PUSCH repetition combiner of a LEO satellite gNB
baseband ASIC. It takes the post-FFT subcarriers of two receive ports on four
ingress lanes, derotates them by the phase that a shared second-order loop
predicts for each UE, accumulates PUSCH repetitions over bundles of 4 to 32
slots with DMRS bundling, and streams the joint channel estimate and the
combined symbols to the equalizer on one 256-bit stream. It is built in ASAP7
at 1.0625 GHz as four copies of a hardened partition (`combiner_lane`) under a
top (`pusch_combiner`), with 22 SRAM macros.

![pusch_combiner of release 1.0, cell density](runs/pusch_combiner_release.png)

The picture is the top of release 1.0 after its closing round: the four
partitions stand in a row along the north edge, the FIFO register files
at the west edge (three under the first bump column), the loop state and
allocation memories in the middle of the south strip and the merge at the
east edge. The routed partition is pictured in
[runs/combiner_lane_routed.png](runs/combiner_lane_routed.png).

## RTL after release 1.0

The RTL at this commit is not the RTL of release 1.0. Seven faults were
shown against release 1.0's RTL by worked cases (findings D1 to D7 in
`doc/design_review.rst`) and mended at their cause: a lone reset of about
one cycle now reaches both halves of every ingress FIFO through a flush
handshake; after a flush every lane resumes at the first slot start that no
lane had taken; flag events and `CLEAR` act in stream order; a result beat
keeps its slot's flags however long the egress holds it; a sleep drops every
bundle in progress with `bundle_lost`; both levels read `ALLOCS` from one
package; and the partition's write-back queue takes the add stage's sum, so
that a symbol that ends inside an allocation cannot starve a bank's
write-back. Each case is in the testbench, fails on release 1.0's RTL and
passes now (`runs/rtl_mend_1.rst`, on the RTL of commit e0333cc): the top's
bench (12 runs), coverage and mutants, the partition's bench and coverage,
`make bench-allocs` and the model checks pass.

The partition laid out from this RTL is signed off: its whole sign-off
gives SIGNOFF PASS with 28 checks (setup +3.3 ps at SS, hold +4.3 ps at FF,
`runs/signoff.csv` recorded from it; run `lane_mend_2` in
`runs/rtl_mend_1.rst`), after its ECO round split three clock leaf nets
that had left 15 register clock pins over the slew limit. The top has not
been laid out from this RTL, so every other layout, sign-off and
gate-level figure below is release 1.0's, of its own RTL.

## Release 1.0

Release 1.0 is the build of commit 7fdd825: `make signoff` in a clone of
its own, from an empty build folder, on 2026-12-25 and 26
(`runs/release_1_0.rst` gives each stage's time, the stops and restarts,
and the commits taken on the way; each layout stage ran once on its
inputs, and sign-off runs were repeated where a commit changed the files
they read).
Every figure below comes from that build unless its row names another
run. The README and the pending list were last updated at the commit that
carries them, after the build, from its reports.

- `combiner_lane` is signed off: its whole sign-off gives SIGNOFF PASS
  (29 checks; setup +10.7 ps at SS, hold +8.1 ps at FF), and so does
  `signoff run signoff/combiner_lane.toml --release` on the same layout.
- `pusch_combiner` is **not signed off**. Its whole sign-off passes 28
  checks, among them slack in every mode at every corner (setup +7.2 ps
  at SS, hold +5.9 ps at FF), DRC, LVS, clocks, electrical limits, power,
  the grid, the macros, the levels and the record. It leaves the static
  drop on `VDD` open (2.25% against 2.0%, at lane 2's FIFO register file;
  an estimate on the memories' assumed powers), and its routing check
  failed only because the pending row of the M6 spacing marker found no
  marker under it: the trunk's wider spacing removed the marker, and the
  row is gone. Under the release bars, with that row removed, 29 checks
  pass and `ir` alone fails (`signoff run signoff/pusch_combiner.toml
  --release`, SIGNOFF FAIL).
- The project's own flat check passes setup and hold in every mode at SS
  and FF on the final netlists of both levels (func setup +7.2 ps at SS,
  hold +5.9 ps at FF) and misses the specification's clock targets:
  `clk_core` reaches its registers at 557.9 to 662.6 ps at SS against
  595 ps, with 104.7 ps of skew at SS and 128.4 ps at FF against 100 ps.
- The exit criteria hold on the final netlists of both levels:
  isolation, clamps, BIST on all 22 macros and the scan shift through all
  19 chains (the scan part from a second run of its target, after its
  first compile was killed for memory), and the gate-level runs pass;
  `make views` built the 35 hand-off files from the same databases.

Every open item stands in `signoff/pending` with its figure, cause and the
attempts made on it.

## Targets and results

Figures of release 1.0 (commit 7fdd825, `runs/release_1_0.rst`) unless a
row names another run; runs are described in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 3.99 subcarriers per cycle | 4.00 | sign-off `goals`, both levels |
| bench | every run passes | bench check 15 of 15 items (top), 14 of 14 (partition); on the mended RTL 16 of 16 (top, 12 runs) and 15 of 15 (partition) | whole sign-off of each level; `runs/rtl_mend_1.rst` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 with one more proved equivalent (18 of 20 in control logic); partition 27 of 30 (20 of 20) | whole sign-off of each level |
| coverage | 90% of lines and branches | top 99.7% lines, 99.3% branches; partition 99.7%, 99.5% | whole sign-off of each level |
| `clk_core` setup at placement | no worse than -47 ps | partition -28.2 ps; top -57.4 ps, **missed** (ideal clocks; the routed top meets setup) | placement stages |
| hold at placement | not negative | partition +17.5 ps, top +20.7 ps, ideal clocks | placement stages |
| cells a partition | limit's planned 57,000, bar 85,500 | 82,907 after synthesis, 70,944 logic cells (the size check's figure) | partition sign-off |
| cells in the top | limit's planned 33,000, bar 49,500 | 44,760 after synthesis, 41,244 logic cells (the size check's figure) | top sign-off |
| `ALLOCS` | 8, accepted 6 to 10 | 8, both levels from the package `cmb_sizes`; the top built at 10 passes its case (`make bench-allocs`, mended RTL) | `runs/rtl_mend_1.rst` |
| partition utilization | 53% at the start | 56% after placement | partition placement |
| SLVT share | at most 25% | partition 0.7%, top 1.5% (finishing stages, fill included) | finishing stages |
| die | about 3 to 1; 32,300 and 235,200 um2 | top 840 x 280 um (235,200 um2, aspect 3.00), partition 32,300 um2 | `make check-physical`, sign-off `goals` |
| channels | at most 12 um | 10.02 um between partitions | `make check-physical` |
| partition to GDS | routed, no DRC marker | sign-off's routing check: 0 rule violations, 0 opens, 0 shorts; DRC and LVS pass | partition sign-off |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and SIGNOFF PASS under the release bars | partition sign-off, release-bar run |
| partition setup, hold (routed) | not negative | +10.7 ps (SS), +8.1 ps (FF) | partition sign-off |
| partition clock | 230 ps of tree | 261.4 ps mean at SS (235.5 to 294.8 ps) in the flow's finishing stage; port registers within 20.5 ps (SS); clock-pin slew 48.1 ps (TT) | partition finishing stage and sign-off |
| insertion delay, skew (whole chip, flat) | 595 ps, 100 ps, port registers 30 ps | `clk_core` 557.9 to 662.6 ps (SS), **missed**; skew 104.7 ps (SS) and 128.4 ps (FF), **missed**; port registers within 29.7 ps (SS) and 21.1 ps (FF) of their mean, `clk_fe`'s within 5.7 ps, met. Sign-off's own clock check passes (port registers 31.6 ps against 47.05 ps, clock-pin slew 46.2 ps) | flat check, top sign-off |
| flat timing across the hierarchy (own check) | not negative | func setup +7.2 ps (SS), hold +13.1 ps (SS) and +5.9 ps (FF); func_cmb_off the same; scan_shift hold +13.1 ps and +5.9 ps; the check fails on the clock targets alone | flat check |
| top to GDS | routed, no DRC marker | 0 router markers; sign-off's DRC finds no judged marker in its 493 windows, LVS passes, the routing check finds no marker | top sign-off |
| top sign-off | SIGNOFF PASS | **not signed off**: 28 checks pass; `ir` open; `routing` failed on the emptied pending row, since removed; under the release bars 29 checks pass and `ir` fails | top sign-off, release-bar run |
| top setup, hold (routed) | not negative | +7.2 ps setup (SS), +5.9 ps hold (FF), every mode and corner | top sign-off |
| static IR drop | 0.4% in a partition, 2.0% in the top | partition 0.30% `VDD`, 0.31% `VSS`; top `VDD` 2.25%, **missed** (lane 2's FIFO register file), `VSS` 1.95%, `VDD_CMB` 1.28%; all estimates on the memories' assumed powers | both sign-offs |
| power | | 49.7 mW a partition, 264.7 mW the top with four partitions, in the workload (macros from their views: estimates) | both sign-offs |
| constraints | clean `sdc`, `constrained`, `exceptions` | pass at both levels | both sign-offs |
| clamps against the UPF | every partition output through one clamp, enabled by the net the UPF names | pass, and the check's bad netlists caught | `make exit-criteria` |
| isolation | no top output unknown while `VDD_CMB` is off; sleep and wake in the specified order; outputs match the model after wake | pass, and the sequence check's bad cases caught | `make exit-criteria` |
| scan chains | every chain shifts | all 19 chains shift on both levels' final netlists | `make gatesim`, and the exit criteria's scan part run again by its target |
| BIST | all 22 macros pass | `bist_done` after 2,577 cycles, `bist_fail` 0, with both levels' final netlists; one faulted word in a bank, the allocation memory and a FIFO register file raises `bist_fail` each time | `make exit-criteria` |
| four-state reset, power-aware sleep | no unknown control output; outputs match the model after wake | pass | `make gatesim` |

The drop on `VDD` is the top's one open sign-off item. The flat check's
clock targets are the project's other open item; sign-off's own clock
check, whose bars follow the port budgets, passes. Runs `top_cts_a` to
`top_cts_l` and `top_route_5` to `top_route_10` record what was tried on
the tree, and `top_grid_1` to `top_grid_3` on the grid.

Known weaknesses:

- A short symbol in a bundle's first pass can leave words of the
  allocation untouched, and a later pass then reads whatever those words
  last held, since a data word's first touch is defined as the first pass.
  No case covers it and the specification does not settle it.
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
- A `rst_core_n` short enough that the BIST write side misses it, during
  BIST, can leave that side's acknowledge stale for the next BIST.
- The new crossing entries of the flush handshake and the slot start
  counts, the timing of the distributor's skip terms and of the
  partition's new write-back path (166.9 ps inside the setup time on the
  synthesized partition, no wires) have not been judged on a layout.
- The gate-level reset cases place the front-end reset on the beat for
  which the RTL's output matched the model's (199 taken for 198 fired, 99
  for 99), not on a trace.

- The top's setup at placement (-57.4 ps with ideal clocks) misses the
  specification's -47 ps, on the distributor's `slot_next` registers: the
  path from `u_sequencer/discard` runs west to two of the distributor's
  gates placed with the ingress logic and back, about 440 um of wire. The
  routed top meets setup in sign-off; no attempt was made on the
  placement figure.
- `clk_core`'s port registers lie within 29.7 ps of their mean at SS, 0.3
  ps inside the specification's 30 ps.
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
- `runs/signoff.csv` holds the figures of `top_close_2` from its whole
  run `top_signoff_10` (`--record`); the release top's record check
  passes 18 of 18 against them. The release build's figures were not
  recorded.
- The design review of the FIFO files' move (findings F1 to F6 in
  `doc/design_review.rst`) foresaw that sign-off would read more drop than
  the own solver: it read 1.32 times as much, and where the remaining drop
  is spent was not traced.
- Mutants that survive the bench: `wclk` inverted at one FIFO macro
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
  extraction (`runs/timer_correlation.rst`). The ECO round's own closing
  lines estimate hold on global routes and read it far worse than the
  extraction that follows; the build does not judge by them.
- The ECO stage retries DRT-1231 in the same session; a retry in a fresh
  session was not tried.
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
