# Proofs for mutants that survive the testbench

The sign-off's mutant check draws mutants from the top's RTL and counts those
that no run of the testbench catches. Three survive the testbench, and this
folder holds the proofs and arguments written for them, and the proofs of the
FIFO reset overlap and of the BIST FIFO handshake. A mutant is listed as
equivalent only where the argument below is complete. Each proof harness is
a SymbiYosys script on the RTL of the units involved, with a self-test task
that must fail.

You run a task from this folder, with its output in your build folder:

    cd tests/proofs
    sby -f -d ../../build/proofs/fifo_prove fifo_write_clock.sby prove

| mutant | verdict | evidence |
|---|---|---|
| `wclk` inverted at the register file of FIFO lane 3 (`cmb_regfile_64x64.sv`, line 34) | equivalent by the argument below, with its formal proof undecided | `fifo_write_clock.sby` |
| the BIST controller's `fifo_check` stuck at 0 (`top_bist.sv`, line 330) | not equivalent, and caught at gate level and on the RTL by a stuck bit in a FIFO register file, but not by the testbench | `make -f scripts/bist.mk gatesim-bist-selftest` |
| the select of `state_q <= state_rdata` stuck at 1 for loop state bits 127:96 (`top_scheduler.sv`, line 732) | equivalent by the argument below, with its temporal step proved | `bist_read_after_write.sby` |

## Tasks and results

The results come from runs in `build/proofs` on the RTL of this commit,
except the first four rows of `fifo_write_clock.sby`. The first three ran on
the RTL before the flush handshake, and the fourth on the RTL before the
present BIST handshake.

| script | task | claim | engine | result |
|---|---|---|---|---|
| `fifo_write_clock.sby` | `prove` | a used read of a FIFO register file word never falls between a write's falling and rising `clk_fe` edge | `abc pdr` | undecided, with neither proof nor counterexample when the 3,000 s limit stopped it at frame 77 |
| `fifo_write_clock.sby` | `induct` | the same claim as `prove`, by k-induction | `smtbmc yices`, depth 80 | undecided: the base case holds for 80 steps, and the induction step fails with a trace from a free start state; whether that state can be reached was not analysed, and no invariant was added to strengthen the step (1 h 40 min) |
| `fifo_write_clock.sby` | `prove`, again | the same claim, given 4 h | `abc pdr` | undecided: its passes reached frame 59 within 2 h 23 min, and the passes that followed, reusing their clauses, had not gone past it when the run was stopped after 3 h 22 min |
| `fifo_write_clock.sby` | `prove`, with the handshake | the same claim, with pins that overlap only in the first joint reset | `abc pdr` | undecided, with neither proof nor counterexample when the 1,500 s limit stopped it (frame 40) |
| `fifo_write_clock.sby` | `prove`, on this RTL | the same claim | `abc pdr` | undecided, with neither proof nor counterexample when the 1,500 s limit stopped it (frame 32) |
| `fifo_write_clock.sby` | `cover` | a used FIFO read of the watched word, a BIST write pass and an `rst_fe_n` inside the FIFO test are reachable | `smtbmc` | all three reached (steps 23, 26 and 19) |
| `fifo_write_clock.sby` | `selftest` | the same claim with the BIST read port driven freely | `smtbmc`, depth 60 | fails at step 16, as it must |
| `bist_read_after_write.sby` | `prove` | every March read address of the scheduler memories was written earlier in the same run, and BIST is busy while the March runs | `abc pdr` | proved (19 s) |
| `bist_read_after_write.sby` | `selftest` | the same claim with the record of writes cleared at every March element | `abc pdr` | fails at step 4,611, as it must |
| `fifo_reset_overlap.sby` | `prove` | with lone pulses of either pin of any width, each FIFO pointer jumps to 0 only while the other domain holds its synchronizer of that pointer in reset, until that domain's next rising clock edge, and a beat that the write side drops from its input register is followed by a clear before the next write | `abc pdr` | proved (12 s) |
| `fifo_reset_overlap.sby` | `occupancy` | with the same pins, the read pointer never passes the write pointer and stays at most 64 words behind it while the read side runs | `smtbmc`, depth 60 | holds for 60 steps (14 min), a bound and not a proof |
| `fifo_reset_overlap.sby` | `cover` | a flush round after a lone pulse of each pin, a BIST start and a word through the FIFO are reachable | `smtbmc` | all four reached (steps 20 to 40) |
| `fifo_reset_overlap.sby` | `selftest` | the `prove` claim with the write side cleared on `rst_fe_n` at once | `smtbmc`, depth 80 | fails at step 21, as it must |
| `fifo_reset_overlap.sby` | `selftest_stop` | the `prove` claim with the write side stopped only while a pin is seen low | `smtbmc`, depth 40 | fails at step 21 on the dropped beat, as it must |
| `bist_fifo_handshake.sby` | `prove` | with lone pulses of either pin of any width, every BIST run launched once both pins stay high compares each FIFO word against the background that the front end last wrote there, whatever runs and resets came before | `abc pdr` | proved (21 s) |
| `bist_fifo_handshake.sby` | `reach` | the negation of a checked compare in a run after a core reset that cut a write pass which the front end never saw | `abc pdr` | fails at step 199, so the case is reached |
| `bist_fifo_handshake.sby` | `selftest` | the `prove` claim for every run, including runs that a reset touches | `abc pdr` | fails at step 172, as it must |

Every harness runs with `multiclock on`, so `clk_core` and `clk_fe` toggle
freely and every phase relation between them is covered. Registers start at
zero, as in the sign-off's own proofs, which puts every reset synchronizer
in reset. The write clock harness drives both reset pins from registers on
`clk_core` and holds each assertion for at least three rising edges of both
clocks. Both pins start low together, and afterwards a pin falls only while
the other is high, since the integration notes ask for a joint reset of at
least four cycles of each clock whenever both pins are low. Without that
rule, a short overlap of the two pins that resets the flush handshake in
one domain only lets a stale echo end a round early, and the write clock
proof then finds a counterexample at step 78. The reset overlap harness
leaves both pins free after a joint reset of four rising edges of each
clock, apart from never being low together. The BIST handshake harness
drives the pins in the same way, and from a step that the prover picks it
holds both high. Only the BIST runs launched after that step are checked,
because a reset during BIST voids the run, while the runs before it may be
cut by any reset. Its `prove` task asserts nine steps toward the claim
beside the claim itself. The March and the FIFO passes run only while BIST
is busy, and the FIFO state leaves idle only with the FIFO pass active. The
acknowledge and a write pass exclude each other, the request is high only
in the wait and read states, and a held acknowledge or a pass beyond the
watched word leaves the pass's background in it. In a checked run, the
front end holds the acknowledge that the core sees with its request high,
that acknowledge is for the core's background, and it is held through the
read pass. Without the first three, PDR proved the claim in 39 s or had not
finished after 5 min, depending only on the order of the netlist.

## Inverted write clock of a FIFO register file

Every input of the register file's write port comes from a flip-flop on the
rising edge of `clk_fe`, through multiplexers whose selects are such
flip-flops too. `wen_in` is `write` (`beat_valid & ready_seen`) or
`fe_writing`, `waddr_in` is `write_pointer` or `fifo_write_address`,
`wdata_in` is `beat_data` or the BIST pattern of `fe_background`, and the
select is `fifo_write_mode`. `wmask_in` is tied high and `test_mode` does not
reach the port. The inputs are therefore stable over each falling edge, and
a write on the falling edge stores exactly the word that the rising edge
half a period later stores. The inverted clock never writes later than the
true one, and it writes nothing that the true one does not.

The two memories can therefore differ only in the word being written, and
only between the falling edge and the next rising edge of `clk_fe`. The
outputs differ only if a read of that word in that window is used:

- A FIFO read is issued only when the synchronized write pointer shows the
  word written, which happens at or after the rising edge of the write, and
  the write side overwrites a word only once the synchronized read pointer
  shows it read. The `ready` check keeps two words of margin on top of that.
  A read that is issued while its side is in reset or stopped (`in_flight`
  cleared) is never used, and only such reads can meet a write that
  restarts at address 0 after a reset, because the flush handshake clears
  each side's pointer only while the other side is stopped
  (`fifo_reset_overlap.sby`).
- A BIST read of background `b` starts only after the acknowledge of a
  write pass of `b`, which is set on the rising edge that writes word 63 and
  then passes two `clk_core` flip-flops. The front end writes nothing more
  until it sees the request fall with the read of word 63. The core raises
  the request for `b + 1` only once it sees both the acknowledge and the
  front end's copy of the request low, and that request passes two `clk_fe`
  flip-flops before the writes of `b + 1` start. No BIST read therefore meets
  a BIST write, except after a reset of the front end in mid-run, whose new
  pass writes the words again with the same background.
- In BIST mode the FIFO's own read port is disconnected from the macro
  (`bist_read_sel` is `bist_busy`), and its read side is flushed.

Every used read thus returns the same word in both, so no output changes.
The sign-off's proof cannot show this, since it cuts the macro out and
treats its pins as outputs. The formal proof of the same claim did not
finish, so the claim rests on the argument.

## Loop state bits 127:96

The mutant forces the select of the loop state register `state_q` for bits
127:96, which the RTL's third branch leaves alone, so that these bits load
`state_rdata[127:96]` in every cycle without a `STATE` packet. The argument
holds for any change confined to `state_q[127:96]`.

1. In `top_scheduler.sv`, `state_q[127:96]` is read only as `wdata[127:96]`
   of the loop state memory `u_state`. The loop uses bits 23:0, 47:24, 71:48
   and 95:72 (and slices of them), and the context words take bits 95:0.
2. `rdata[127:96]` of `u_state` is read only back into `state_q[127:96]` and,
   as `bist_state_rdata`, by the BIST controller.
3. `top_bist.sv` reads `state_rdata` only to form `state_partial` in a cycle
   with `check` set, which is a March read delayed by the read latency, and
   only `bist_fail` depends on the result.
4. `bist_read_after_write.sby` proves that every March read address was
   written earlier in the same March run, and that `busy` is high while the
   March runs or a check is pending. While `busy` is high the memory takes
   only the BIST port (`bist_sel` is `bist_busy`), so the word that BIST reads
   holds BIST's own pattern in all 128 bits, whatever the scheduler wrote
   before.

Bits 127:96 written by the scheduler therefore reach no output, and the
mutant is equivalent. The interface description gives these bits as stored
and ignored.

## BIST check of the FIFOs

`fifo_check` marks the cycle in which the FIFO read data are compared. Held
at 0, the FIFO part of BIST ends two cycles earlier and never reports a
mismatch. With fault-free macros both effects are hidden, because the March
of the partitions and the scheduler memories takes longer than the FIFO
passes. The testbench cannot place a fault in a macro, so it cannot catch
this mutant, and it is not equivalent. The gate-level fault run and its RTL
self-test in `scripts/bist.mk` show the difference. With a stuck bit in the
register file of lane 3, `bist_fail` rises on the RTL and on both netlists,
and stays 0 with `fifo_check` held at 0.
