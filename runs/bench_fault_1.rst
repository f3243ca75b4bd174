bench_fault_1: a FIFO fault planted by the bench
================================================

Run: ``signoff run signoff/pusch_combiner.toml -j 4 --only
lock,design,bench``, on commit a48d783 with two additions that were taken
out again after the run: a bench file that binds a fault module into every
``fakeregfile_64x64`` model and sets bit 60 of word 42 to 1 in the one
whose path holds ``g_ingress[3]`` (lane 3's ingress FIFO), and a twelfth
bench run ``+test=bist_fault`` (BIST in run mode, expecting ``bist_fail``,
no bundle allocated).

Purpose: a bench run that catches the mutant ``fifo_check`` stuck at 0 in
the top's BIST controller, which no fault-free run can show, since the
mutant only stops the FIFO read-back from being compared.

The tool's lines::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  design       13 of 14 items passed, 8 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/bist_fault_bind.sv:43 bind fakeregfile_64x64
    PASS  bench        16 of 16 items passed, 38 s

and from the run's own log::

    bist_fault: word 42 bit 60 stuck at 1 in pusch_combiner_tb.dut.g_ingress[3].u_fifo.u_regfile.u_macro.u_bist_fault
    bist_done after 2567 cycles, bist_fail 1

Finding: the fault works as intended (``bist_fail`` rose, and the run
passed with its expectation of a failure), but sign-off's design check
refuses any bench that reaches inside the design, a bound module
included. The bench therefore cannot plant a macro fault, and the mutant
stays a survivor of the bench. It is caught outside it: ``make gatesim-bist-selftest``
builds the bench on the RTL with that mutant written in and with fault
models of the macros in place of the kit's, and its fault run fails with
``bist_fail 0, expected 1``; the mutants check does not run it. The bench's runs took 38 s together with the added run, against
sign-off's 40 s for all runs, so the bench has no room for a longer one.
