# Testbench on the top built with ALLOCS = 10

# The committed bench may not override the top's parameters, so this target
# builds a copy of it with the override. The run has a case of its own,
# tests/cases/allocs10, written by tests/gen_cases.py with ten contexts a set.
ALLOCS_VALUE   ?= 10
ALLOCS_OUT     ?= $(CURDIR)/build/bench_allocs
ALLOCS_JOBS    ?= 4
ALLOCS_TIMEOUT ?= 600
ALLOCS_RTL      = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CURDIR)/design.json"))["files"]))'))
ALLOCS_MACROS  := $(sort $(wildcard $(CURDIR)/sim/macros/*.v))
ALLOCS_BENCH   := $(ALLOCS_OUT)/obj_dir/Vpusch_combiner_tb

.PHONY: bench-allocs

# Give the dut the override, and stop if its line is not found exactly once
$(ALLOCS_OUT)/pusch_combiner_tb.sv: $(CURDIR)/tb/pusch_combiner_tb.sv
	@mkdir -p $(@D)
	@if [ "$$(grep -c '^ *pusch_combiner dut ($$' $<)" != 1 ]; then \
	    echo "bench-allocs: FAIL, the dut instantiation 'pusch_combiner dut (' is not in $< exactly once"; exit 1; fi
	sed 's/^\( *\)pusch_combiner dut ($$/\1pusch_combiner #(.ALLOCS($(ALLOCS_VALUE))) dut (/' $< > $@.tmp
	@grep -q '^ *pusch_combiner #(.ALLOCS($(ALLOCS_VALUE))) dut ($$' $@.tmp \
	    || { echo "bench-allocs: FAIL, the override did not go into $@"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# Build it as sign-off builds the bench
$(ALLOCS_BENCH): $(ALLOCS_OUT)/pusch_combiner_tb.sv $(ALLOCS_RTL) $(ALLOCS_MACROS) $(GATESIM_OUT)/cells.v
	@echo "bench-allocs: building the testbench with ALLOCS = $(ALLOCS_VALUE), log $(ALLOCS_OUT)/build.log"
	cd $(ALLOCS_OUT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    -j $(ALLOCS_JOBS) --build-jobs $(ALLOCS_JOBS) --top-module pusch_combiner_tb \
	    $(ALLOCS_RTL) $(ALLOCS_OUT)/pusch_combiner_tb.sv $(GATESIM_OUT)/cells.v $(ALLOCS_MACROS) \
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
