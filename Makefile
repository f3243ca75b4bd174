# pusch_combiner build and checks
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

TOP  = signoff/pusch_combiner.toml
LANE = signoff/combiner_lane.toml

.PHONY: help cases model-check bench early ci signoff

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-check  model self-test and bank schedule check"
	@echo "make bench        sign-off of the RTL testbench (lock, design, bench, coverage, mutants)"
	@echo "make bench-allocs the testbench on the top built with ALLOCS = 10"
	@echo "make ci           what continuous integration runs"
	@echo "make signoff      both levels to GDS, whole sign-off of each, own checks"
	@echo "make lane-place   partition through placement (see flow/flow.mk)"
	@echo "make top-place    top through placement"

# Stimulus and expected output
cases:
	$(PYTHON) tests/gen_cases.py

# Model checks
model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.bank_schedule

# Testbench on the RTL, with coverage at both levels
bench:
	$(SIGNOFF) run $(TOP) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench
	$(SIGNOFF) run $(LANE) -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/lane_bench

# Constraints of both levels before routing
early: ci-place top-synth
	$(SIGNOFF) run $(LANE) -j $(JOBS) --early $(LANE_PLACED_ODB) --out build/signoff/lane_early
	$(SIGNOFF) run $(TOP) -j $(JOBS) --early $(TOP_SYNTH_V) --out build/signoff/top_early

ci: model-check signoff-step-selftest bench bench-allocs ci-place early floorplan-check

# Both levels to GDS and through their ECO rounds, which repair on sign-off's
# own extraction of the routed layout; the partition through its port clock
# round, its closing round and its electrical round, each on sign-off's
# extraction of the round before it; the top through its closing round on the extraction of its
# ECO round (a slack miss in that extraction's
# run is the closing round's input, so make goes on when the run is usable:
# scripts/eco_run_usable.py); then the whole sign-off of each,
# the partition's beside the top's build (signoff-lane), the own checks,
# gate-level runs and exit criteria beside the top's (signoff-top), and the
# hand-off views. The closing round reads sign-off's timing reports of
# the ECO round's layout too, so that run includes the slack check.
# Each sign-off run goes through scripts/signoff_step.sh, keyed on the
# commit and on the stamps and round histories of the layouts it reads, so
# that a make signoff resumed after a stop does not repeat a finished run.
STEP = SIGNOFF=$(SIGNOFF) sh scripts/signoff_step.sh
SIDE_OUT  = build/signoff_side
SIDE_MAKE = $(MAKE) --no-print-directory signoff-side
TOP_STEP = $(STEP)
LANE_KEY = $(LANE_OUT)/final.gds.stamp
LANE_ROUNDS = $(LANE_OUT)/eco.rounds $(LANE_OUT)/port.rounds $(LANE_OUT)/close.rounds $(LANE_OUT)/mend.rounds
TOP_KEY  = $(LANE_ROUNDS) $(TOP_OUT)/final.gds.stamp
signoff: lane-final
	$(STEP) build/signoff/combiner_lane_route $(LANE_KEY) -- run $(LANE) -j $(JOBS) --only parasitics
	$(MAKE) lane-eco
	$(STEP) build/signoff/combiner_lane_eco $(LANE_KEY) $(LANE_OUT)/eco.rounds -- run $(LANE) -j $(JOBS) --only parasitics
	$(MAKE) lane-port
	$(STEP) build/signoff/combiner_lane_port $(LANE_KEY) $(LANE_OUT)/eco.rounds $(LANE_OUT)/port.rounds -- run $(LANE) -j $(JOBS) --only parasitics
	$(MAKE) lane-close
	$(STEP) build/signoff/combiner_lane_close $(LANE_KEY) $(LANE_OUT)/eco.rounds $(LANE_OUT)/port.rounds $(LANE_OUT)/close.rounds -- run $(LANE) -j $(JOBS) --only parasitics
	$(MAKE) lane-mend
	$(MAKE) signoff-lane
	$(STEP) build/signoff/pusch_combiner_route $(TOP_KEY) -- run $(TOP) -j $(JOBS) --only parasitics
	$(MAKE) top-eco
	$(STEP) build/signoff/pusch_combiner_eco $(TOP_KEY) $(TOP_OUT)/eco.rounds -- run $(TOP) -j $(JOBS) --only parasitics,slack \
	    || python3 scripts/eco_run_usable.py build/signoff/pusch_combiner_eco
	$(MAKE) top-close
	$(MAKE) signoff-top
	$(MAKE) views

# The partition's whole sign-off goes beside the top's build to GDS, which
# reads only the partition's layout and views, not that run. It reports
# when the top's build has ended, and a failure of either stops make.
LANE_SIDE_JOBS ?= 6
LANE_SIGNOFF_ARGS ?=
TOP_FINAL_MAKE  = $(MAKE) top-final
.PHONY: signoff-lane
signoff-lane:
	@mkdir -p $(SIDE_OUT); rm -f $(SIDE_OUT)/lane.status; \
	echo "signoff: the partition's whole sign-off beside the top's build, log $(SIDE_OUT)/lane.log"; \
	( $(STEP) build/signoff/combiner_lane $(LANE_KEY) $(LANE_ROUNDS) -- run $(LANE) -j $(LANE_SIDE_JOBS) $(LANE_SIGNOFF_ARGS) \
	    > $(SIDE_OUT)/lane.log 2>&1; echo $$? > $(SIDE_OUT)/lane.status ) & lane=$$!; \
	status=0; $(TOP_FINAL_MAKE) || status=$$?; \
	wait $$lane; lane_status=$$(cat $(SIDE_OUT)/lane.status 2>/dev/null || echo missing); \
	grep "^PASS\|^FAIL\|^OPEN\|^SIGNOFF\|not run again" $(SIDE_OUT)/lane.log; \
	if [ "$$lane_status" != 0 ]; then \
	    tail -20 $(SIDE_OUT)/lane.log; echo "signoff: FAIL, the partition's sign-off (status $$lane_status)"; exit 1; \
	fi; \
	exit $$status

# A layout that changed the figures of runs/signoff.csv is signed off with
# LANE_SIGNOFF_ARGS=--record (partition) or TOP_SIGNOFF_ARGS=--record
# (make signoff-top), which writes its figures there in place of comparing
# them; the file is then committed.
TOP_SIGNOFF_ARGS ?=

# The parts of make signoff that read the closed top but not its sign-off
# run: they go beside that run, which takes the most time and memory. They
# start with the highest score for the kernel's out-of-memory killer, so
# that at a shortage the sign-off run is the last to go, and a part killed
# so is run again once the sign-off has ended.
.PHONY: signoff-top signoff-side
signoff-top:
	@mkdir -p $(SIDE_OUT); rm -f $(SIDE_OUT)/status; \
	echo "signoff: own checks, gate-level runs and exit criteria beside the top's sign-off, log $(SIDE_OUT)/side.log"; \
	( sh -c 'echo 1000 > /proc/self/oom_score_adj; exec $(SIDE_MAKE)' \
	    > $(SIDE_OUT)/side.log 2>&1; echo $$? > $(SIDE_OUT)/status ) & side=$$!; \
	status=0; $(TOP_STEP) build/signoff/pusch_combiner $(TOP_KEY) $(TOP_OUT)/eco.rounds $(TOP_OUT)/close.rounds \
	    -- run $(TOP) -j $(JOBS) $(TOP_SIGNOFF_ARGS) || status=$$?; \
	wait $$side; side_status=$$(cat $(SIDE_OUT)/status 2>/dev/null || echo missing); \
	if [ "$$side_status" != 0 ] && grep -q "Error 137\|Killed" $(SIDE_OUT)/side.log; then \
	    echo "signoff: a job beside the sign-off was killed for memory, run again after it"; \
	    mv $(SIDE_OUT)/side.log $(SIDE_OUT)/side_killed.log; \
	    $(SIDE_MAKE) > $(SIDE_OUT)/side.log 2>&1; side_status=$$?; \
	fi; \
	grep "PASS\|FAIL" $(SIDE_OUT)/side.log | grep -v "^make" | tail -40; \
	if [ "$$side_status" != 0 ]; then \
	    tail -20 $(SIDE_OUT)/side.log; echo "signoff: FAIL, own checks or exit criteria (status $$side_status)"; exit 1; \
	fi; \
	exit $$status

# Each part runs even when one before it fails (the own checks fail while
# the clock targets stand open), and the target fails at the end if any did.
signoff-side:
	@status=0; \
	$(MAKE) checks CHECKS_STAGE=final || { status=1; echo "signoff-side: FAIL, the own checks"; }; \
	$(MAKE) gatesim GATESIM_LANE=$(LANE_OUT)/final.odb GATESIM_TOP=$(TOP_OUT)/final.odb \
	    || { status=1; echo "signoff-side: FAIL, the gate-level runs"; }; \
	$(MAKE) exit-criteria || { status=1; echo "signoff-side: FAIL, the exit criteria"; }; \
	exit $$status

# Self-test of the sign-off step: a finished run of the same key is not
# repeated, a changed key, a failed run or a missing report runs it again,
# and a missing key file or a missing separator stops it. The ECO run's
# usability check takes a run with a slack miss and refuses one without a
# timing report, with a failed extraction or without its slack check.
STEP_TEST = build/signoff_step_selftest
STEP_FAKE = SIGNOFF=$(CURDIR)/tests/cases/signoff_step/fake_signoff.sh sh scripts/signoff_step.sh
.PHONY: signoff-step-selftest
signoff-step-selftest:
	@rm -rf $(STEP_TEST); mkdir -p $(STEP_TEST); echo one > $(STEP_TEST)/key
	@$(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/key -- run x | grep "fake sign-off: ran" >/dev/null \
	    || { echo "signoff-step-selftest: FAIL, the first run did not run"; exit 1; }
	@$(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/key -- run x | grep "not run again" >/dev/null \
	    || { echo "signoff-step-selftest: FAIL, a finished run of the same key ran again"; exit 1; }
	@echo two > $(STEP_TEST)/key; $(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/key -- run x | grep "fake sign-off: ran" >/dev/null \
	    || { echo "signoff-step-selftest: FAIL, a changed key did not run again"; exit 1; }
	@rm $(STEP_TEST)/run/report.json; $(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/key -- run x | grep "fake sign-off: ran" >/dev/null \
	    || { echo "signoff-step-selftest: FAIL, a missing report did not run again"; exit 1; }
	@echo three > $(STEP_TEST)/key; if FAKE_STATUS=1 $(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/key -- run x >/dev/null; then \
	    echo "signoff-step-selftest: FAIL, a failed run passed"; exit 1; fi
	@$(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/key -- run x | grep "fake sign-off: ran" >/dev/null \
	    || { echo "signoff-step-selftest: FAIL, a failed run was not run again"; exit 1; }
	@if $(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/none -- run x 2>/dev/null; then \
	    echo "signoff-step-selftest: FAIL, a missing key file passed"; exit 1; fi
	@if $(STEP_FAKE) $(STEP_TEST)/run $(STEP_TEST)/key run x 2>/dev/null; then \
	    echo "signoff-step-selftest: FAIL, a missing separator passed"; exit 1; fi
	@mkdir -p $(STEP_TEST)/eco/parasitics; for corner in SS TT FF; do echo x > $(STEP_TEST)/eco/parasitics/$$corner.spef; \
	    for mode in func func_cmb_off scan_shift; do mkdir -p $(STEP_TEST)/eco/timing/$$mode/$$corner; \
	    echo x > $(STEP_TEST)/eco/timing/$$mode/$$corner/sta.tsv; done; done
	@echo '{"checks": {"parasitics": {"status": "pass"}, "slack": {"status": "fail"}}}' > $(STEP_TEST)/eco/report.json
	@python3 scripts/eco_run_usable.py $(STEP_TEST)/eco > /dev/null \
	    || { echo "signoff-step-selftest: FAIL, a usable ECO run with a slack miss was refused"; exit 1; }
	@rm $(STEP_TEST)/eco/timing/scan_shift/FF/sta.tsv; if python3 scripts/eco_run_usable.py $(STEP_TEST)/eco > /dev/null; then \
	    echo "signoff-step-selftest: FAIL, an ECO run without a timing report was taken"; exit 1; fi
	@echo x > $(STEP_TEST)/eco/timing/scan_shift/FF/sta.tsv
	@echo '{"checks": {"parasitics": {"status": "fail"}, "slack": {"status": "fail"}}}' > $(STEP_TEST)/eco/report.json
	@if python3 scripts/eco_run_usable.py $(STEP_TEST)/eco > /dev/null; then \
	    echo "signoff-step-selftest: FAIL, an ECO run with a failed extraction was taken"; exit 1; fi
	@echo '{"checks": {"parasitics": {"status": "pass"}}}' > $(STEP_TEST)/eco/report.json
	@if python3 scripts/eco_run_usable.py $(STEP_TEST)/eco > /dev/null; then \
	    echo "signoff-step-selftest: FAIL, an ECO run without its slack check was taken"; exit 1; fi
	@echo "signoff-step-selftest: PASS"

include flow/flow.mk
include scripts/checks.mk
include scripts/gatesim.mk
include scripts/bench_allocs.mk
include scripts/bist.mk
include scripts/exit.mk
include scripts/views.mk
