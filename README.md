# pusch_combiner

The block is the uplink NTN PUSCH repetition combiner of a LEO satellite gNB
baseband ASIC. It takes the post-FFT subcarriers of two receive ports on four
ingress lanes, derotates them by the phase that a shared second-order loop
predicts for each UE, accumulates PUSCH repetitions over bundles of 4 to 32
slots with DMRS bundling, and streams the joint channel estimate and the
combined symbols to the equalizer on one 256-bit stream. It is built in ASAP7
at 1.0625 GHz as four copies of a hardened partition (`combiner_lane`) under a
top (`pusch_combiner`), with 22 SRAM macros.

![combiner_lane after placement, cell density](runs/combiner_lane_placed.png)

The picture is the partition after its second placement (run
`lane_place_2`): the four banks stand along the north edge as two pairs facing
each other, and the logic fills the rest.

The design is not signed off. This state is the trial netlist: the RTL and
testbench at full size, the constraints of every mode, and the flow through
placement. Routing, the clock trees and a whole sign-off run are the next work.

## Targets and results

Figures come from commit 0c30ccf unless the run says otherwise. Runs are
described in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 3.99 subcarriers per cycle | 4.00 | bench `workload` |
| bench | every run passes | 11 of 11 | `make bench` |
| mutants | 26 of 30, and 14 of 20 in control logic | passed, 7 survivors listed below | `make bench` |
| `clk_core` setup at placement, partition | no worse than -47 ps | -140.4 ps (report-select port path); -268.6 ps before the stall fix | `lane_place_2`, `lane_place_1` (commit a7d4727) |
| `clk_core` setup at placement, top | no worse than -47 ps | -347.3 ps (core reset into `m_axis_tvalid`) | `top_place_1` |
| hold at placement, partition | not negative | +17.7 ps, ideal clocks | `lane_place_2` |
| cells a partition | 26,000 estimated | 83,138 after synthesis (56,500 in a quick Yosys count) | `lane_place_1` |
| cells in the top | 15,000 estimated | 44,118 after synthesis, 46,166 placed | `top_place_1` |
| `ALLOCS` | 8, accepted 6 to 10 | 8 | |
| partition utilization | 53% at the start | 54.3% at the floorplan, 56% after placement | `lane_place_2` |
| SLVT share | at most 25% | 0% at both levels | `lane_place_2`, `top_place_1` |
| die | about 3 to 1 | 840 x 280 um planned | |
| channels | at most 12 um | 10 um planned | |
| insertion delay, skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| static IR drop | 3% at 1.25 times the peak workload | not measured | |
| constraints | clean `sdc`, `constrained`, `exceptions` | pass at both levels (early) | `make early` |

The sizes are about twice the plan's estimates. The specification derives
the corrected planned size and the outline that follows from it.

Known weaknesses:

- Mutants that survive the bench: a carry bit in the correlator's adder tree,
  `beat_follows` stuck at 1 in the accumulator's reset branch, `wclk`
  inverted at one FIFO macro, the distributor's `freeze` stuck at 0, the BIST
  controller's `fifo_check` stuck at 0, and two scheduler selects. Each needs
  a better test.
- The bench cannot see X on outputs (Verilator is two-state), test mode and
  scan, a sleep request during BIST, or both resets together.
- The partition's placed slack misses by 140 ps on the `rpt_sel` port path,
  which needs the same pin register as `in_stall` got, then on `lane_id` into
  the phase multiply (-95 ps).
- The top's placed slack misses by 347 ps on the core reset gating
  `m_axis_tvalid` and by 253 ps on the pass-busy path into the FIFO reads.
- The top instantiates `combiner_lane` with a parameter override, which the
  sign-off's rule for hardened blocks does not allow.

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
Verilator, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, bench and mutants, the partition through global placement, early constraint checks of both levels, and the floorplan check |
| `make bench` | `signoff run --only lock,design,bench,mutants` on the top |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-check` | the model's self-test and the bank schedule check |
| `make lane-place`, `make top-place` | each level through placement |

Continuous integration runs `.ci/run`, which calls `make ci`.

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
