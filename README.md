# pusch_combiner

The block is the uplink NTN PUSCH repetition combiner of a LEO satellite gNB
baseband ASIC. It takes the post-FFT subcarriers of two receive ports on four
ingress lanes, derotates them by the phase that a shared second-order loop
predicts for each UE, accumulates PUSCH repetitions over bundles of 4 to 32
slots with DMRS bundling, and streams the joint channel estimate and the
combined symbols to the equalizer on one 256-bit stream. It is built in ASAP7
at 1.0625 GHz as four copies of a hardened partition (`combiner_lane`) under a
top (`pusch_combiner`), with 22 SRAM macros.

![combiner_lane laid out from this commit's RTL, cell density](runs/combiner_lane_mend_5.png)

The picture is the partition laid out from this commit's RTL
(`lane_mend_5`, its final layout after the electrical round, commit
c53b10b; `runs/mend_build.rst`): the four banks stand along the north
edge, two at each side, with the lane's logic below them. The top has not
been laid out from this RTL through its rounds. `top_mend_2`, routed from
it to GDS at commit 4fbebea before its rounds, is pictured in
[runs/pusch_combiner_mend_2.png](runs/pusch_combiner_mend_2.png), the top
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

**The partition was laid out from this commit's RTL and signed off (`lane_mend_5`); the top was routed on its views but not through its rounds, and not signed off. That build folder was lost, and both levels are being laid out again from an empty folder by `make signoff` (`lane_mend_6`, `runs/clean_build.rst`): at the last commit that records it, the partition had been routed and had finished its ECO and port clock rounds, with every figure equal to `lane_mend_5`'s at the same stages, and the top had not started; the top's placement and tree changed on the way (below).** The
touch marks add about 10,000 logic cells to each partition (80,960 against
the bar of 85,500), so both levels are laid out again by `make signoff`,
from synthesis, in one build folder: `lane_mend_5` for the partition, then
the top on its views. `runs/mend_build.rst` records that build stage by
stage, and why the partition's tree and rounds changed on the way.

- **The partition's tree.** The tree builder pads branches with chains of
  delay buffers, which left the ungated registers up to 377 ps and made
  the top's latest sink follow (`top_mend_2`: up to 685.7 ps at SS). The
  tree stage now takes buffers off the head of every chain until the
  registers below it meet the mean of the registers below no chain, and
  gives each bank as many delay buffers (`flow/scripts/cts.tcl`, commit
  e8ac3d5): 252.4 to 311.0 ps at SS at the tree stage, mean 275.9 ps,
  against 252.1 to 377.3 ps and 295.6 ps.
- **The partition's rounds.** ECO round (commit e8ac3d5); port clock round,
  which found no port register more than 35 ps late and left the layout
  as it stood; closing round (commit 6ef8e4f), which makes the banks'
  delay buffers BUFx4 in place (sign-off read a static drop of 0.62% on
  `VDD` at those buffers as BUFx24, against 0.4%) and clocks the BIST
  result register 50.5 ps later through two buffers on its clock pin
  ahead of its setup repair; electrical round (commit c53b10b), which
  buffers the nets that sign-off still found over the slew or capacitance
  limit after the closing round.
- **The partition's sign-off.** The whole sign-off of the electrical
  round's layout (`make signoff-lane LANE_SIGNOFF_ARGS=--record` at
  commit 6a4472e, whose flow scripts are those of c53b10b) gives **SIGNOFF PASS** with 28 checks, and wrote its figures to
  `runs/signoff.csv`: setup +5.1 ps at SS, hold +8.0 ps at FF; `clk_core`
  at 280.0 ps mean at SS (245.6 to 341.3 ps in the flow's finishing
  stage), every port register within 34.5 ps of the mean at SS and
  38.1 ps at FF (bar 47.05 ps), clock pin slew 53.8 ps at TT; static
  drop 0.26% on `VDD` and 0.30% on `VSS`; 54.5 mW. The whole sign-off
  of the closing round's layout before it had failed on `electrical`
  alone (29 pins up to 340.7 ps of slew at SS).
- **The top.** The build's top was placed and its tree built on the
  closing round's views (-20.4 ps of setup at placement; `clk_core`
  556.7 to 653.8 ps at SS, mean 583.0 ps, after the tree's repair, on
  global routes), and was stopped when the electrical round changed the
  partition. That tree's latest register is 14.1 ps later than
  `top_mend_1`'s at the same stage (639.7 ps), whose finishing stage then
  read 657.5 ps, the figure of the pending row `clock_targets`; the top
  must not come out later than that. On the electrical round's views the
  top's build read -116.0 ps of setup after detailed placement (against
  -20.4 ps on the closing round's views, a difference not traced) and
  566.7 to 653.1 ps at SS after its tree; routed to GDS with 0 DRC
  violations, its finishing stage reads `clk_core` at 576.5 to 666.6 ps
  at SS (mean 600.0 ps), 9.1 ps later than the 657.5 ps of the pending
  row `clock_targets`, setup +5.5 ps at SS and hold -21.7 ps at FF. Its
  ECO and closing rounds, its sign-off, the own checks, the gate-level
  runs, the exit criteria and the hand-off views have not run on it.
  That build folder was lost with the layouts of `lane_mend_5` and of
  its top.
- **The top's setup at placement.** The worst paths at placement are
  the top's own: the sequencer's slot hold into the distributor's slot
  count, on long wires under the slew limit, which the common placement
  stage, repairing slew, capacitance and fan-out alone, leaves as global
  placement draws them. Timing-driven placement weights nets by slacks
  that the partition's views take part in, so a small change in the views
  moves the figure: on this build's partition views the top read
  -21.9 ps after detailed placement on the tree stage's views and
  -85.8 ps on the routed partition's (trial `top_route_12`). The top's
  placement stage now repairs setup after the common stage
  (`flow/pusch_combiner/place.tcl`, commit fe086c4): +1.6 ps on that
  placement, with three cells resized and one buffer. `lane_mend_5`'s
  -116.0 ps was not traced to its path, whose report was lost with its
  folder.
- **The top's latest `clk_core` register.** The latest registers are the
  links', whose stage gates are balanced `link_gate_skew_ps` after the
  partitions' registers. At 40 ps in place of 60 the latest came 21.0 ps
  earlier at SS in a trial of the tree stage, and the worst link gate
  enable kept +43.3 ps (`top_cts_m` and `top_cts_n`,
  `runs/top_cts_trials.rst`; commit e37af6a). On the routed partition's
  views of this build the top's tree stage read 563.9 to 630.4 ps at SS
  (`top_route_12`), where `lane_mend_5`'s top read 566.7 to 653.1 ps at
  that stage and 666.6 ps once routed.
  The last layouts of the top that were finished are of older RTL:
  `top_mend_1` (commit 8480894, the RTL of e0333cc, through its ECO and
  closing rounds; its whole sign-off had not ended), which holds the
  mends of D1 to D7 and still has D8, D9, D10 and D11; and release 1.0's
  top (commit 7fdd825), which holds none of the mends. `top_mend_2`, routed
  to GDS from this RTL at commit 4fbebea without its rounds and never
  signed off, was lost with its build folder.

The top's figures are of the previous RTL, that of commit e0333cc:
`top_mend_1` (`runs/top_mend_1.rst`), built by `make signoff JOBS=14` on
2026-12-26 from commit 8480894 on the partition `lane_mend_2`
(`runs/rtl_mend_1.rst`), which that build signed off on that RTL (SIGNOFF
PASS, 29 checks, setup +3.3 ps at SS, hold +4.3 ps at FF). The top's whole
sign-off of that build had not ended when its work stopped.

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
  and FF on that build's final netlists of both levels (func setup +2.5 ps at SS,
  hold +3.8 ps at FF) and misses the specification's clock targets:
  `clk_core` reaches its registers at 554.9 to 657.5 ps at SS against
  595 ps, with 102.6 ps of skew at SS and 112.0 ps at FF against 100 ps.
  The clamps and the physical check pass.
- The gate-level runs pass on that build's final netlists (scan shift of both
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

The partition's rows are of this commit's RTL laid out as `lane_mend_5`
(`runs/mend_build.rst`, the build described above), where a row names it.
The other rows are of the build of the previous RTL, that of commit
e0333cc (`lane_mend_2` and `top_mend_1`, `runs/rtl_mend_1.rst` and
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
| `clk_core` setup at placement | no worse than -47 ps | this RTL: partition -47.1 ps, **missed** by 0.1 ps (`lane_mend_5` and `lane_mend_6`, ideal clocks; the routed partition meets setup); top -20.4 ps on `lane_mend_5`'s closing round views and -116.0 ps, **missed**, on its final views (that build's top, routed to GDS, rounds not run); trial `top_route_12` on `lane_mend_6`'s routed views: -85.8 ps before the placement stage's setup repair and +1.6 ps after it (`runs/clean_build.rst`). Previous RTL: top -35.7 ps, partition -57.8 ps | placement stages (`runs/mend_build.rst`; `lane_mend_1`'s placement, which `lane_mend_2` keeps) |
| hold at placement | not negative | this RTL: partition +17.7 ps (`lane_mend_3`'s placement; `lane_mend_5`'s, from the same scripts, repeats its -47.1 ps of setup); previous RTL: top +19.5 ps; ideal clocks | placement stages |
| cells a partition | limit's planned 57,000, bar 85,500 | this RTL: 94,570 after synthesis, 80,960 logic cells (the size check's figure); previous RTL: 83,109 and 70,981 | sign-off `size`, `runs/rtl_mend_2.rst` |
| cells in the top | limit's planned 33,000, bar 49,500 | 46,816 after synthesis, within the bar (the size check passes; its figure was not read before the stop) logic cells (the size check's figure) | top sign-off |
| `ALLOCS` | 8, accepted 6 to 10 | 8, both levels from the package `cmb_sizes`; the top built at 10 passes its case (`make bench-allocs`) | `runs/rtl_mend_1.rst` |
| partition utilization | 53% at the start | 56% after placement (the flow's figure), 54.0% of the area free of macros and halos in the routed partition | partition placement, `make check-physical` |
| SLVT share | at most 25% | this RTL: partition 1.9% (`lane_mend_5`'s finishing stage, fill included); previous RTL: top 1.5% (finishing stage, fill included), 4.8% without fill | finishing stages, `make check-physical` |
| die | about 3 to 1; 32,300 and 235,200 um2 | top 840 x 280 um (235,200 um2, aspect 3.00), partition 32,300 um2 | `make check-physical`, sign-off `goals` |
| channels | at most 12 um | 10.02 um between partitions | `make check-physical` |
| partition to GDS | routed, no DRC marker | this RTL (`lane_mend_5`): sign-off's routing check passes (0 rule violations, 0 opens, 0 shorts); DRC and LVS pass | partition sign-off |
| partition sign-off | SIGNOFF PASS | this RTL (`lane_mend_5`, commit c53b10b): SIGNOFF PASS, 28 checks, `--record` (its figures are now those of `runs/signoff.csv`) | partition sign-off in this build |
| partition setup, hold (routed) | not negative | this RTL: +5.1 ps (SS), +8.0 ps (FF) | partition sign-off |
| partition clock | 230 ps of tree | this RTL: 280.0 ps mean at SS in sign-off (245.6 to 341.3 ps in the flow's finishing stage), over the plan's 230 ps; port registers within 34.5 ps (SS) and 38.1 ps (FF) of their mean (sign-off's bar 47.05 ps); clock-pin slew 53.8 ps (TT) | partition finishing stage and sign-off |
| insertion delay, skew (whole chip, flat) | 595 ps, 100 ps, port registers 30 ps | `clk_core` 554.9 to 657.5 ps (SS, mean 583.6 ps), **missed**; skew 102.6 ps (SS) and 112.0 ps (FF), **missed**; port registers within 9.7 ps (SS) and 19.2 ps (FF) of their mean, `clk_fe`'s within 7.9 ps, met. Sign-off's own clock check had not reported at the stop | flat check, top sign-off |
| flat timing across the hierarchy (own check) | not negative | func setup +2.5 ps (SS), hold +16.1 ps (SS) and +3.8 ps (FF); func_cmb_off setup +8.9 ps (SS), hold +3.8 ps (FF); scan_shift hold +16.1 ps and +3.8 ps; the check fails on the clock targets alone | flat check |
| top to GDS | routed, no DRC marker | 0 router markers in the flow's router after the closing round; sign-off's DRC and LVS pass; sign-off's routing check had found markers in one window at the stop (see above) | top sign-off |
| top sign-off | SIGNOFF PASS | **not signed off**: the whole sign-off had not ended at the stop; 22 checks had passed, `routing` had found markers, 7 checks had not reported | top sign-off |
| top setup, hold (routed) | not negative | met in every mode and corner (sign-off's `slack`, 54 of 54 items); the flow's finishing stage reads +8.9 ps setup (SS), +3.8 ps hold (FF) | top sign-off |
| static IR drop | 0.4% in a partition, 2.0% in the top | this RTL: partition 0.26% `VDD`, 0.30% `VSS`; top not read on a layout of this RTL (release 1.0: `VDD` 2.25%, **missed**, `VSS` 1.95%, `VDD_CMB` 1.28%); all estimates on the memories' assumed powers | both sign-offs |
| power | | this RTL: 54.5 mW a partition; the top not read on a layout of this RTL (release 1.0: 264.7 mW with four partitions), in the workload (macros from their views: estimates) | both sign-offs |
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

- The partition's setup at placement (-47.1 ps with ideal clocks in
  `lane_mend_3`, `lane_mend_5` and `lane_mend_6`) misses the
  specification's -47 ps by 0.1 ps, on the bank read-modify-write path
  from `u_accumulator/add_odd_select[4]` to bank 3's write data; the
  routed partition meets setup in sign-off and no attempt was made on the
  placement figure. The partition's placement stage is the common one,
  which repairs no setup; the top's now repairs it (see above).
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
- `runs/signoff.csv` holds the figures of `lane_mend_5` (written by its
  whole sign-off with `--record`) and, for the top, still those of
  release 1.0's `top_close_2`; the top's run with `--record` on
  `top_mend_1` had not ended at its stop, and the top of this RTL is not
  laid out yet.
- The flow's repairs on the global routes of the nets that a round
  changes read 35 to 50 ps better than the routed round on the BIST
  result register's path (`lane_mend_4` and `lane_mend_5`); only the
  buffers on that register's clock pin held once routed. The path itself,
  a 512-bit compare of read data from banks at both sides of the core,
  keeps +6.1 ps of setup at SS; the worst path, +5.1 ps, is the banks'
  write data from `u_accumulator/add_even_select[1]`.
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
