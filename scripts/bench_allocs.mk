# Testbench on the top built with ALLOCS = 10

# Both levels take ALLOCS from the package cmb_sizes, so this target builds
# the bench with a copy of the package that sets another value. The run has a
# case of its own, tests/cases/allocs10, written by tests/gen_cases.py with
# ten contexts a set.
ALLOCS_VALUE   ?= 10
ALLOCS_OUT     ?= $(CURDIR)/build/bench_allocs
ALLOCS_JOBS    ?= 4
ALLOCS_TIMEOUT ?= 600
ALLOCS_PACKAGE := $(CURDIR)/rtl/common/cmb_sizes.sv
ALLOCS_RTL      = $(subst $(ALLOCS_PACKAGE),$(ALLOCS_OUT)/cmb_sizes.sv,$(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CURDIR)/design.json"))["files"]))')))
ALLOCS_MACROS  := $(sort $(wildcard $(CURDIR)/sim/macros/*.v))
ALLOCS_BENCH   := $(ALLOCS_OUT)/obj_dir/Vpusch_combiner_tb

.PHONY: bench-allocs

# Set the value in a copy of the package, and stop if its line is not found exactly once
$(ALLOCS_OUT)/cmb_sizes.sv: $(ALLOCS_PACKAGE)
	@mkdir -p $(@D)
	@if [ "$$(grep -c '^ *localparam int ALLOCS = [0-9]*;$$' $<)" != 1 ]; then \
	    echo "bench-allocs: FAIL, the line 'localparam int ALLOCS = N;' is not in $< exactly once"; exit 1; fi
	sed 's/^\( *localparam int ALLOCS = \)[0-9]*;$$/\1$(ALLOCS_VALUE);/' $< > $@.tmp
	@grep -q '^ *localparam int ALLOCS = $(ALLOCS_VALUE);$$' $@.tmp \
	    || { echo "bench-allocs: FAIL, the value did not go into $@"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# Build it as sign-off builds the bench
$(ALLOCS_BENCH): $(ALLOCS_RTL) $(CURDIR)/tb/pusch_combiner_tb.sv $(ALLOCS_MACROS) $(GATESIM_OUT)/cells.v
	@test -n "$(filter $(ALLOCS_OUT)/cmb_sizes.sv,$(ALLOCS_RTL))" \
	    || { echo "bench-allocs: FAIL, design.json does not list $(ALLOCS_PACKAGE)"; exit 1; }
	@echo "bench-allocs: building the testbench with ALLOCS = $(ALLOCS_VALUE), log $(ALLOCS_OUT)/build.log"
	cd $(ALLOCS_OUT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    -j $(ALLOCS_JOBS) --build-jobs $(ALLOCS_JOBS) --top-module pusch_combiner_tb \
	    $(ALLOCS_RTL) $(CURDIR)/tb/pusch_combiner_tb.sv $(GATESIM_OUT)/cells.v $(ALLOCS_MACROS) \
	    > build.log 2>&1 || { tail -20 build.log; echo "bench-allocs: FAIL, the build failed"; exit 1; }

# Run the case. Verilator adds its own lines, which begin with "- ", after
# the bench's last line, so those are left out of the verdict.
bench-allocs: $(ALLOCS_BENCH)
	@echo "bench-allocs: running allocs$(ALLOCS_VALUE), log $(ALLOCS_OUT)/run.log"
	@test -f tests/cases/allocs$(ALLOCS_VALUE)/control.hex \
	    || { echo "bench-allocs: FAIL, tests/cases/allocs$(ALLOCS_VALUE) is missing"; exit 1; }
	@timeout $(ALLOCS_TIMEOUT) $(ALLOCS_BENCH) +test=allocs$(ALLOCS_VALUE) +period_ns=0.941 \
	    > $(ALLOCS_OUT)/run.log 2>&1; status=$$?; \
	last=$$(grep -v '^- ' $(ALLOCS_OUT)/run.log | tail -n 1); \
	if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL\|^%Error\|Assertion failed" $(ALLOCS_OUT)/run.log; then \
	    echo "bench-allocs: PASS, log $(ALLOCS_OUT)/run.log"; \
	else \
	    grep -v "^      lane" $(ALLOCS_OUT)/run.log | grep -m 16 "ERROR\|BENCH\|%Error\|expected\|got"; \
	    echo "bench-allocs: FAIL, exit status $$status, last line: $$last"; exit 1; \
	fi
