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

ci: model-check bench ci-place early floorplan-check

# Both levels to GDS and through their ECO rounds, which repair on sign-off's
# own extraction of the routed layout, and the top through its closing
# round on the extraction of its ECO round; then the whole sign-off of each
# and the own checks. The closing round reads sign-off's timing reports of
# the ECO round's layout too, so that run includes the slack check.
signoff: lane-final
	$(SIGNOFF) run $(LANE) -j $(JOBS) --only parasitics --out build/signoff/combiner_lane_route
	$(MAKE) lane-eco
	$(SIGNOFF) run $(LANE) -j $(JOBS) --out build/signoff/combiner_lane
	$(MAKE) top-final
	$(SIGNOFF) run $(TOP) -j $(JOBS) --only parasitics --out build/signoff/pusch_combiner_route
	$(MAKE) top-eco
	$(SIGNOFF) run $(TOP) -j $(JOBS) --only parasitics,slack --out build/signoff/pusch_combiner_eco
	$(MAKE) top-close
	$(SIGNOFF) run $(TOP) -j $(JOBS) --out build/signoff/pusch_combiner
	$(MAKE) checks CHECKS_STAGE=final
	$(MAKE) gatesim GATESIM_LANE=$(LANE_OUT)/final.odb GATESIM_TOP=$(TOP_OUT)/final.odb
	$(MAKE) exit-criteria
	$(MAKE) views

include flow/flow.mk
include scripts/checks.mk
include scripts/gatesim.mk
include scripts/bist.mk
include scripts/exit.mk
include scripts/views.mk
