# Gate-level simulations

These simulations run on the partition and top netlists and check what the
sign-off's own gatesim does not: the scan chains, the outputs of the top from
unknown state, and the power sequence with the partitions switched off. Cell
models come from the kit's slow Liberty files through Yosys, with the clock
gates and the cells without logic added by `cell_models.py`. The SRAMs use the
models in `sim/macros`.

You run them from the repository root:

    make -f scripts/gatesim.mk gatesim
    make -f scripts/gatesim.mk gatesim-selftest

The netlists are given as `GATESIM_LANE` and `GATESIM_TOP`, each a Verilog
netlist or an OpenROAD database, which is written out with `write_verilog`. By
default they are the placed partition and the placed trial top. Output goes to
`build/gatesim`.

| target | simulator | netlist | passes when |
|---|---|---|---|
| `gatesim-scan-lane` | Verilator | partition | each of the 4 chains returns its pattern after exactly its traced length, with its traced polarity |
| `gatesim-scan-top` | Verilator | top with 4 partition netlists | the same for all 19 chains |
| `gatesim-lane-reset` | Icarus | partition | valid, idle and BIST outputs are known 3 cycles into a reset from unknown state |
| `gatesim-reset` | Icarus | top, partitions as RTL | from unknown state, every control output is known once both resets have acted, through a lone `rst_fe_n` and a lone `rst_core_n`, and the testbench passes |
| `gatesim-power` | Icarus | top, partitions as RTL | from random state, no output is unknown, the sequencer follows the specified states cycle by cycle, and the output matches the model |
| `gatesim-power-netlist` | Icarus | top with 4 partition netlists | the same, with the partitions' registers and bank words randomized at every power-off |
| `gatesim-short-slots` | Verilator | RTL | the testbench passes the short-slot cases |

`GATESIM_PARTITIONS=netlist` also puts the partition netlists into the
Icarus build that `gatesim-reset` and `gatesim-power` share. The netlist
runs are several times slower than those with the partitions as RTL, and
the Icarus build of the four partition netlists needs several gigabytes, so
`gatesim-power-netlist` is given a time-out of two hours.

Control outputs are `s_axis_lN_tready`, `m_axis_tvalid`, `m_axis_tkeep`,
`pwr_sleep_ack`, `bist_done` and `bist_fail`. The scan outputs are judged only
in shift, and in the power-aware run while the partitions are off.

## Scan shift

`scan_chains.py` walks each chain back from `scan_out[N]` through buffers,
inverters, the partition's clamp and the partition's own chain to
`scan_in[N]`, and fails if a chain is broken, starts at another input, holds
no flop, shares a flop, or if a scan flop is left off every chain. The bench then shifts a
random pattern through every chain at once, with `test_mode` and `scan_en`
high and both clocks tied together, and finds the delay at which the pattern
comes out.

## Power-aware run

The monitor in `gatesim_monitor.sv` runs beside the top testbench. When the
sequencer has entered `SLEEP` with `pwr_sleep_req` high, it forces every
partition output to X and gives every partition register and memory word a
random value. It releases the outputs when `pwr_sleep_req` falls. While the
partitions are off, every output of the top must stay known and the
partitions' scan outputs must read 0.

The sequencer is checked at every falling `clk_core` edge once the core
reset has been released for 4 cycles. `power_model.py` finds the state
register `u_sequencer/state` in the netlist (flat, or inside the
sequencer's module) and the nets `clamp_enable`, `lane_clock_enable` and
`lane_rst_n`. In each state the outputs must be:

| state | clamp enable | clock enable | partition reset | ack | cycles |
|---|---|---|---|---|---|
| `RUN`, `STOP`, `TRANSIT`, `DRAIN` | 0 | 1 | 1 | 0 | `TRANSIT` exactly 32 |
| `ISOLATE`, first cycle | 1 | 1 | 1 | 0 | 2 in all |
| `ISOLATE`, second cycle | 1 | 0 | 1 | 0 | |
| `SLEEP` | 1 | 0 | 0 | 1 | |
| `WAKE` | 1 | 1 | 0 | 1 | exactly 16 |
| `RELEASE` | 1 | 1 | 1 | 1 | exactly 2 |

The partition reset is the sequencer's output (1 released). A BIST wake
comes straight from `RUN` and keeps the clamp enable at 0. The monitor
also fails the run when:

- the state leaves by any transition but RUN to STOP or WAKE, STOP to
  TRANSIT, TRANSIT to DRAIN, DRAIN to ISOLATE, ISOLATE to SLEEP, SLEEP to
  WAKE, WAKE to RELEASE and RELEASE to RUN,
- `ISOLATE` is entered while some partition's `pwr_idle` pin was low two
  cycles before (the sequencer reads it through the link's capture
  register),
- the state is anything but `SLEEP` while `VDD_CMB` is off, or `WAKE` is
  entered while it is off,
- isolation comes less than 32 cycles after the last beat into the
  partitions,
- in a power-aware run, any of the eight states is never seen, or the
  sequence of output changes after the power-on wake is not the seven steps
  of the table.

The testbench compares beats with `!=`, which passes unknown data in
Icarus, so the monitor fails every egress beat with unknown content.

The run starts with every register, memory word and macro output register of
the top and the partitions at a random value, in a flat netlist or through
the module hierarchy of a synthesized one. The macro models drive unknown
data in every cycle without a read, so an output left unknown from time zero
would be captured by registers that run ahead of the resets, and the merged
multiplexers of the netlist then keep it alive through later loads that do
not depend on it.

## Cases

The runs use short cases in `tests/cases/gatesim`, written by
`gen_gatesim_cases.py` (`make -f scripts/gatesim.mk gatesim-cases`). The
slots of `reset` and `sleep` hold 6 subcarriers a lane. `short_reset` and
`short_sleep` repeat them with 3, the least that the interface allows, and
run on the RTL only.

With 3 subcarriers a lane the scheduler's pass holds each slot start for
longer than a slot takes to arrive, so the ingress FIFOs run up to about 60
beats ahead of the distributor. The testbench fires its events on beats
sent, while the model must apply them at the beat that the distributor had
taken by then. The short cases therefore give each event twice, as beats
sent and beats taken (lane 0's data beats popped up to the cycle in which the
flush round's stop or the sequencer's next state shows the event). The beats
taken were read from a trace of the RTL, except the front-end reset's, which
is the only figure from 95 to 101 for which the RTL's output matched the
model's. The long `reset` case gives its front-end reset the same way (198
beats sent, 199 taken), since the flush round stops the core a beat after
the pin is fired. The core reset of
`short_reset` and the sleep request and wake of `short_sleep` also fire
later than in the long cases, so that the distributor has reached the
intended slot. These figures hold for the RTL and the testbench's clocks as
they are, and a change of the pass or the FIFO timing can move them.

| case | content |
|---|---|
| `reset` | one bundle, a lone `rst_fe_n` in slot 2 and a lone `rst_core_n` in slot 5 |
| `sleep` | one bundle ending in the slot of the sleep request, one starting two slots after the wake, with the partitions off for about 150 cycles |
| `short_reset` | as `reset`, with `rst_fe_n` at beat 99 sent (95 taken) and `rst_core_n` at beat 285 sent (222 taken) |
| `short_sleep` | as `sleep`, with the request at beat 244 sent (188 taken) and the wake at beat 358 sent (307 taken) |
| `bist` | BIST between two bundles |
| `bist_alone` | BIST in slot 1 of traffic that matches no context, where `bist_fail` must stay 0 |
| `bist_fault` | the same stimulus, where `bist_fail` must rise |

## Self-tests

Each self-test plants a fault and passes only when the simulation catches it.

| target | fault |
|---|---|
| `gatesim-selftest-scan` | chains 0 and 1 of the partition trade scan inputs 100 flops before their ends |
| `gatesim-selftest-lane-reset` | the partition's reset pin held at X |
| `gatesim-selftest-reset` | the partition reset held at X through the power-on wake |
| `gatesim-selftest-power` | the clamp on lane 0's `out_valid` replaced by a buffer, partitions as RTL |
| `gatesim-selftest-power-netlist` | the same, with the partition netlists |
| `gatesim-selftest-sequence` | the partition clock enable forced high from the sleep request, partitions as RTL, which must fail at the second cycle of `ISOLATE` |

The power and sequence self-tests stop at 1,200 core cycles, well after the
partitions have been off.

## BIST on both levels

`scripts/bist.mk` runs BIST on all 22 macros with the top netlist and the
four partition netlists in place, in Icarus. You give the netlists as for
the other runs:

    make -f scripts/bist.mk gatesim-bist-all GATESIM_TOP=... GATESIM_LANE=...

Before the build, `bist_macros.py` walks both netlists and fails unless it
finds 4 partitions and 22 macros (17 of 256x128, one of 256x64 and 4 register
files of 64x64). A missing netlist or macro model stops the run. The monitor
`bist_monitor.sv` fails the run on an unknown control output once both resets
have acted.

Each fault run places one stuck bit through the simulation model, never
through the design. `bist_fault_models.py` writes a copy of the three models
in `sim/macros` whose read port returns a fixed value in one bit of one word
of the instance chosen with `+bist_fault=KEYS:WORD:BIT:VALUE`. The keys are
parts of the instance path, so the same setting finds the macro in a
hierarchical or a flat netlist, and the run fails unless exactly one macro
reports the stuck bit.

| target | case | fault | passes when |
|---|---|---|---|
| `gatesim-bist-pass` | `bist_alone` | none, models from `sim/macros` | `bist_done` rises, `bist_fail` stays 0 and the testbench passes |
| `gatesim-bist-fault-bank` | `bist_fault` | bank 1 of partition 2, word 77, bit 93 stuck at 1 | `bist_fail` is 1 when `bist_done` rises |
| `gatesim-bist-fault-alloc` | `bist_fault` | allocation memory, word 200, bit 17 stuck at 0 | the same |
| `gatesim-bist-fault-regfile` | `bist_fault` | FIFO register file of lane 3, word 42, bit 60 stuck at 1 | the same |
| `gatesim-bist-rtl` | `bist_fault` | the register-file fault, on the RTL in Verilator | the same |
| `gatesim-bist-selftest` | `bist_fault` | the register-file fault, with the BIST controller's `fifo_check` held at 0 | the run fails with `bist_fail` 0 |

`gatesim-bist-all` runs the first four. The self-test shows that the
register-file run is what catches a FIFO check that never fires, which the
RTL testbench cannot show, since it has no way to plant a fault in a macro.
The `bist` case, with traffic through two bundles, is left out. With four
partition netlists Icarus runs about 7 core cycles a second in the BIST
cases but under one once the bundles keep the datapaths busy, so that case
would take hours.

With the synthesized netlists of both levels (`build/flow/pusch_combiner/synth.v`
and `build/flow/combiner_lane/synth.v`, output in `build/tests_bench/gatesim`),
the runs gave:

| run | `bist_done` after | `bist_fail` | result |
|---|---|---|---|
| `gatesim-bist-pass` | 2,577 cycles | 0 | pass |
| `gatesim-bist-fault-bank` | 2,577 cycles | 1 | pass |
| `gatesim-bist-fault-alloc` | 2,577 cycles | 1 | pass |
| `gatesim-bist-fault-regfile` | 2,577 cycles | 1 | pass |
| `gatesim-bist-rtl` | 2,577 cycles | 1 | pass |
| `gatesim-bist-selftest` | 2,577 cycles | 0 | the run fails as planted |

The cycles are counted by the testbench from the fall of `bist_start` to
`bist_done`. The final netlists did not exist yet, so BIST has not run on
them.

## Exit criteria

`make exit-criteria` (in `scripts/exit.mk`) runs the checks behind exit
criteria 2, 3 and 4 and the scan shift on the final netlists. The databases
are given as `EXIT_TOP_ODB` and `EXIT_LANE_ODB` (by default
`build/flow/pusch_combiner/final.odb` and `build/flow/combiner_lane/final.odb`),
and the output goes to `EXIT_OUT` (`build/exit`). Every part runs in a make
of its own, even after another has failed, and its verdict is written to
`summary.txt`. The target fails unless all six parts pass, so a missing
database, a missing target or a time-out fails it.

| part | target | checks |
|---|---|---|
| `isolation` | `gatesim-power-netlist` | exit criterion 2: with `VDD_CMB` off, every partition output X and the partitions' state random, no top output is unknown, the sequencer follows the specified states, and the output after the wake matches the model |
| `isolation_selftest` | `gatesim-selftest-power-netlist`, `gatesim-selftest-sequence` | the same run catches a removed clamp, and the sequence check catches clock gates left open |
| `clamps` | `check-clamps` | exit criterion 3: every partition output passes exactly one clamp with its group's clamp value from the power intent, and every clamp enable is the net named by `-isolation_signal` through buffers and inverters only, driven and formed in the always-on domain |
| `clamps_selftest` | `check-clamps-fail-once` | the clamp trace fails on a removed clamp, a clamp of the wrong value, an enable from the switched domain, an enable through a gate, a load ahead of a clamp, a wrong group and unreadable inputs |
| `bist` | `gatesim-bist-all` | exit criterion 4: BIST on all 22 macros with both levels' netlists (`scripts/bist.mk`) |
| `scan` | `gatesim-scan-top` | all 19 chains shift through the top and partition netlists |

The clamp trace (`scripts/check_clamps.py`) reads the power intent, the
Liberty files and the top netlist with the partitions as black boxes. A flat
netlist keeps only the top-level name of a net, so the trace finds the
isolation net through the cell that drives `u_sequencer/clamp_enable` in the
synthesized netlist (`--reference`), and fails if that cell is missing or
has another function. An inverter on the way to a clamp is counted, and the
clamp is then evaluated with the enable at its isolating level.
