# Project checks: clamps, physical figures and flat timing

CHECKS_OUT     ?= $(CURDIR)/build/checks
CHECKS_THREADS ?= 2
CHECKS_CASES   := $(CURDIR)/tests/cases/checks
CHECKS_LOG     := $(CHECKS_OUT)/selftest

# inputs
# The placed databases are timed without parasitics and with ideal clocks.
# CHECKS_STAGE=final reads the routed ones with their SPEF and propagated clocks.
CHECKS_STAGE      ?= place
CHECKS_UPF        ?= upf/pusch_combiner.upf
CHECKS_TOP_ODB    ?= build/flow/pusch_combiner/$(CHECKS_STAGE).odb
CHECKS_LANE_ODB   ?= build/flow/combiner_lane/$(CHECKS_STAGE).odb
CHECKS_TOP_SYNTH  ?= build/flow/pusch_combiner/synth.v
CHECKS_LANE_VIEWS ?= build/flow/combiner_lane/views
CHECKS_TOP_SPEF   ?= build/flow/pusch_combiner/final.spef
CHECKS_LANE_SPEF  ?= build/flow/combiner_lane/final.spef
CHECKS_SPEF       ?= $(if $(filter final,$(CHECKS_STAGE)),1,0)
CHECKS_CORNERS    ?= SS FF
CHECKS_MODES      ?= func func_cmb_off scan_shift

# CHECKS_ESTIMATE=1 writes SPEF from the placement's wire estimate, so the
# flat run reads parasitics before extraction exists.
CHECKS_ESTIMATE ?= 0
ifeq ($(CHECKS_ESTIMATE),1)
CHECKS_TOP_SPEF  := $(CHECKS_OUT)/spef/$(subst /,_,$(CHECKS_TOP_ODB)).spef
CHECKS_LANE_SPEF := $(CHECKS_OUT)/spef/$(subst /,_,$(CHECKS_LANE_ODB)).spef
CHECKS_SPEF      := 1
endif

# Netlists are written from the databases, one file for each database path.
CHECKS_TOP_WRITTEN   := $(CHECKS_OUT)/netlists/$(subst /,_,$(CHECKS_TOP_ODB)).v
CHECKS_LANE_WRITTEN  := $(CHECKS_OUT)/netlists/$(subst /,_,$(CHECKS_LANE_ODB)).v
CHECKS_TOP_NETLIST   ?= $(CHECKS_TOP_WRITTEN)
CHECKS_LANE_NETLIST  ?= $(CHECKS_LANE_WRITTEN)
CHECKS_CLAMP_NETLIST ?= $(CHECKS_TOP_NETLIST)

CHECKS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBERTY  = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
                      OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(CHECKS_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
                      $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(CHECKS_LIB_DIR)/$(macro).lib) \
                  $(CHECKS_LANE_VIEWS)/combiner_lane_slow.lib

CHECKS_OPENROAD = openroad -no_init -exit -threads $(CHECKS_THREADS)
CHECKS_PHYSICAL = $(CHECKS_OPENROAD) scripts/check_physical.tcl
CHECKS_FLAT     = sta -no_init -exit -threads $(CHECKS_THREADS) scripts/flat_timing.tcl

.PHONY: checks check-clamps check-physical check-flat-timing
.PHONY: checks-fail-once check-clamps-fail-once check-physical-fail-once check-flat-timing-fail-once

checks: check-clamps check-physical check-flat-timing

checks-fail-once: check-clamps-fail-once check-physical-fail-once check-flat-timing-fail-once

# Run a bad case, which must fail and say why: name, command, expected text.
define checks_expect_failure
	@mkdir -p $(CHECKS_LOG)
	@if $(2) > $(CHECKS_LOG)/$(1).log 2>&1; then \
	    echo "$(1): the bad case passed"; exit 1; \
	elif grep -q -e "$(3)" $(CHECKS_LOG)/$(1).log; then \
	    echo "$(1): caught, $$(grep -m1 -e '$(3)' $(CHECKS_LOG)/$(1).log)"; \
	else \
	    tail -5 $(CHECKS_LOG)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1; \
	fi
endef

# Write a database's netlist: target, database.
define checks_write_netlist
	@mkdir -p $(dir $(1))
	@printf 'read_db %s\nwrite_verilog %s\n' $(2) $(1).part > $(1).tcl
	$(CHECKS_OPENROAD) $(1).tcl > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }
	@mv $(1).part $(1)
endef

# Estimate a placed database's parasitics: target, database.
define checks_estimate_spef
	@mkdir -p $(dir $(1))
	@printf 'foreach library {%s} { read_liberty $$library }\nread_db %s\nsource %s\nestimate_parasitics -placement -spef_file %s\n' \
	    "$(CHECKS_LIBERTY)" $(2) $(FLOW_HOME)/platforms/asap7/setRC.tcl $(1).part > $(1).tcl
	$(CHECKS_OPENROAD) $(1).tcl > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }
	@mv $(1).part $(1)
endef

$(CHECKS_TOP_WRITTEN): $(CHECKS_TOP_ODB)
	$(call checks_write_netlist,$@,$<)

$(CHECKS_LANE_WRITTEN): $(CHECKS_LANE_ODB)
	$(call checks_write_netlist,$@,$<)

ifeq ($(CHECKS_ESTIMATE),1)
$(CHECKS_TOP_SPEF): $(CHECKS_TOP_ODB)
	$(call checks_estimate_spef,$@,$<)

$(CHECKS_LANE_SPEF): $(CHECKS_LANE_ODB)
	$(call checks_estimate_spef,$@,$<)
endif

# clamps
# CHECKS_LANE_PORTS may name a partition netlist whose port list stands in
# for the partition's Liberty view, so the trace can run before the views
# are written.
CHECKS_LANE_PORTS    ?=
CHECKS_CLAMP_LIBERTY  = $(if $(CHECKS_LANE_PORTS),$(filter-out $(CHECKS_LANE_VIEWS)/%,$(CHECKS_LIBERTY)),$(CHECKS_LIBERTY))
CHECKS_CLAMPS         = python3 scripts/check_clamps.py --liberty $(CHECKS_CLAMP_LIBERTY) \
                            $(if $(CHECKS_LANE_PORTS),--block $(CHECKS_LANE_PORTS)) --reference $(CHECKS_TOP_SYNTH)

check-clamps: $(CHECKS_CLAMP_NETLIST)
	@mkdir -p $(CHECKS_OUT)
	@echo "check-clamps: $(CHECKS_CLAMP_NETLIST) against $(CHECKS_UPF)"
	@$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) --netlist $(CHECKS_CLAMP_NETLIST) > $(CHECKS_OUT)/clamps.log 2>&1 \
	    || { grep -v "^clamps: \(supply\|state\|transition\)" $(CHECKS_OUT)/clamps.log | tail -30; \
	         echo "check-clamps: FAIL, log $(CHECKS_OUT)/clamps.log"; exit 1; }
	@grep -v "^clamps: \(supply\|state\|transition\)" $(CHECKS_OUT)/clamps.log | tail -30
	@echo "check-clamps: PASS, log $(CHECKS_OUT)/clamps.log"

# The netlist faults are cut from the netlist under check, flat or hierarchical.
CHECKS_CLAMP_FAULTS = removed wrong_value switched_enable gated_enable bypass unparsed

check-clamps-fail-once: $(CHECKS_CLAMP_NETLIST)
	@mkdir -p $(CHECKS_LOG)
	@python3 $(CHECKS_CASES)/mutate.py $(CHECKS_UPF) $(CHECKS_LOG)/wrong_group.upf wrong_group
	@python3 $(CHECKS_CASES)/mutate.py $(CHECKS_UPF) $(CHECKS_LOG)/retention.upf retention
	@for fault in $(CHECKS_CLAMP_FAULTS); do \
	    python3 $(CHECKS_CASES)/mutate.py $(CHECKS_CLAMP_NETLIST) $(CHECKS_LOG)/$$fault.v $$fault || exit 1; \
	done
	$(call checks_expect_failure,clamps_wrong_group,$(CHECKS_CLAMPS) --upf $(CHECKS_LOG)/wrong_group.upf \
	    --netlist $(CHECKS_CLAMP_NETLIST),does not hold 0 under isolation)
	$(call checks_expect_failure,clamps_unparsed_upf,$(CHECKS_CLAMPS) --upf $(CHECKS_LOG)/retention.upf \
	    --netlist $(CHECKS_CLAMP_NETLIST),command set_retention is not parsed)
	$(call checks_expect_failure,clamps_missing,$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) \
	    --netlist $(CHECKS_OUT)/missing.v,No such file)
	$(call checks_expect_failure,clamps_removed,$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) \
	    --netlist $(CHECKS_LOG)/removed.v,u_lane1/out_valid reaches .* before a clamp)
	$(call checks_expect_failure,clamps_wrong_value,$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) \
	    --netlist $(CHECKS_LOG)/wrong_value.v,on u_lane2/pwr_idle does not hold 1 under isolation)
	$(call checks_expect_failure,clamps_switched_enable,$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) \
	    --netlist $(CHECKS_LOG)/switched_enable.v,comes from u_lane3/pwr_idle .*switched domain)
	$(call checks_expect_failure,clamps_gated_enable,$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) \
	    --netlist $(CHECKS_LOG)/gated_enable.v,u_gate/Y .AND2x2_ASAP7_75t_R.*not from)
	$(call checks_expect_failure,clamps_bypass,$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) \
	    --netlist $(CHECKS_LOG)/bypass.v,u_lane1/out_valid reaches .* before a clamp)
	$(call checks_expect_failure,clamps_unparsed_netlist,$(CHECKS_CLAMPS) --upf $(CHECKS_UPF) \
	    --netlist $(CHECKS_LOG)/unparsed.v,is not parsed)

# physical figures
check-physical:
	@status=0; \
	PHYSICAL_ODB=$(CHECKS_LANE_ODB) $(CHECKS_PHYSICAL) || status=1; \
	PHYSICAL_ODB=$(CHECKS_TOP_ODB) PHYSICAL_PARTITION_ODB=$(CHECKS_LANE_ODB) $(CHECKS_PHYSICAL) || status=1; \
	exit $$status

# Make a faulty database from one under check: fault, source.
define checks_bad_layout
	@BAD_FAULT=$(1) BAD_INPUT=$(2) BAD_OUTPUT=$(CHECKS_LOG)/$(1).odb \
	    $(CHECKS_OPENROAD) $(CHECKS_CASES)/bad_layout.tcl > $(CHECKS_LOG)/bad_$(1).log 2>&1 \
	    || { tail -5 $(CHECKS_LOG)/bad_$(1).log; exit 1; }
endef

check-physical-fail-once:
	@mkdir -p $(CHECKS_LOG)
	$(call checks_bad_layout,moved,$(CHECKS_TOP_ODB))
	$(call checks_bad_layout,die,$(CHECKS_TOP_ODB))
	$(call checks_bad_layout,slvt,$(CHECKS_LANE_ODB))
	$(call checks_bad_layout,crowded,$(CHECKS_LANE_ODB))
	$(call checks_expect_failure,physical_channel,PHYSICAL_ODB=$(CHECKS_LOG)/moved.odb \
	    PHYSICAL_PARTITION_ODB=$(CHECKS_LANE_ODB) $(CHECKS_PHYSICAL),FAIL channel u_lane1 to u_lane2)
	$(call checks_expect_failure,physical_row,PHYSICAL_ODB=$(CHECKS_LOG)/moved.odb \
	    PHYSICAL_PARTITION_ODB=$(CHECKS_LANE_ODB) $(CHECKS_PHYSICAL),FAIL partitions in one row)
	$(call checks_expect_failure,physical_aspect,PHYSICAL_ODB=$(CHECKS_LOG)/die.odb \
	    PHYSICAL_PARTITION_ODB=$(CHECKS_LANE_ODB) $(CHECKS_PHYSICAL),FAIL die .* aspect)
	$(call checks_expect_failure,physical_slvt_lane,PHYSICAL_ODB=$(CHECKS_LOG)/slvt.odb \
	    $(CHECKS_PHYSICAL),FAIL combiner_lane SLVT share)
	$(call checks_expect_failure,physical_slvt_sum,PHYSICAL_ODB=$(CHECKS_TOP_ODB) \
	    PHYSICAL_PARTITION_ODB=$(CHECKS_LOG)/slvt.odb $(CHECKS_PHYSICAL),FAIL top and 4 partitions SLVT share)
	$(call checks_expect_failure,physical_utilization,PHYSICAL_ODB=$(CHECKS_LOG)/crowded.odb \
	    $(CHECKS_PHYSICAL),FAIL core utilization)
	$(call checks_expect_failure,physical_missing,PHYSICAL_ODB=$(CHECKS_TOP_ODB) \
	    PHYSICAL_PARTITION_ODB=$(CHECKS_OUT)/missing.odb $(CHECKS_PHYSICAL),missing database)

# flat timing, one session for each corner and mode
CHECKS_FLAT_INPUTS = FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(CHECKS_LANE_NETLIST) \
    FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) FLAT_PARTITION_SPEF=$(CHECKS_LANE_SPEF) \
    FLAT_NO_SPEF=$(if $(filter 1,$(CHECKS_SPEF)),0,1) \
    FLAT_PROPAGATED=$(if $(filter place,$(CHECKS_STAGE)),0,1) \
    FLAT_CLOCKS=$(if $(filter place,$(CHECKS_STAGE)),0,1)

check-flat-timing: $(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST) \
                   $(if $(filter 1,$(CHECKS_ESTIMATE)),$(CHECKS_TOP_SPEF) $(CHECKS_LANE_SPEF))
	@mkdir -p $(CHECKS_OUT)/flat
	@rm -f $(CHECKS_OUT)/flat/*.result
	@status=0; \
	for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
	    echo "flat: $$mode at $$corner"; \
	    $(CHECKS_FLAT_INPUTS) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(CHECKS_OUT)/flat \
	        FLAT_RESULT=$(CHECKS_OUT)/flat/$${mode}_$$corner.result \
	        $(CHECKS_FLAT) > $(CHECKS_OUT)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^flat: (FAIL|[0-9]+ drivers|[a-z_]+ +(SS|FF))' $(CHECKS_OUT)/flat/$${mode}_$$corner.log; \
	    test -s $(CHECKS_OUT)/flat/$${mode}_$$corner.result \
	        || { echo "flat: $$mode at $$corner gave no result"; status=1; }; \
	done; done; \
	if [ $$status = 0 ]; then echo "CHECK FLAT TIMING PASS"; else echo "CHECK FLAT TIMING FAIL"; exit 1; fi

check-flat-timing-fail-once: $(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST)
	@mkdir -p $(CHECKS_LOG)
	$(call checks_expect_failure,flat_missing,$(CHECKS_FLAT_INPUTS) FLAT_NO_SPEF=1 FLAT_CORNER=SS FLAT_MODE=func \
	    FLAT_REPORTS=$(CHECKS_LOG) FLAT_PARTITION_NETLIST=$(CHECKS_OUT)/missing.v $(CHECKS_FLAT),missing file)
	$(call checks_expect_failure,flat_no_spef,$(CHECKS_FLAT_INPUTS) FLAT_NO_SPEF=0 FLAT_CORNER=SS FLAT_MODE=func \
	    FLAT_REPORTS=$(CHECKS_LOG) FLAT_TOP_SPEF=$(CHECKS_OUT)/missing.spef $(CHECKS_FLAT),missing file)
	$(call checks_expect_failure,flat_partial_spef,$(CHECKS_FLAT_INPUTS) FLAT_NO_SPEF=0 FLAT_CORNER=SS FLAT_MODE=func \
	    FLAT_REPORTS=$(CHECKS_LOG) FLAT_TOP_SPEF=$(CHECKS_CASES)/partial.spef \
	    FLAT_PARTITION_SPEF=$(CHECKS_CASES)/partial.spef $(CHECKS_FLAT),loaded drivers without parasitics)
	$(call checks_expect_failure,flat_clock_limits,$(CHECKS_FLAT_INPUTS) FLAT_NO_SPEF=1 FLAT_PROPAGATED=1 FLAT_CLOCKS=1 \
	    FLAT_CORNER=SS FLAT_MODE=func FLAT_REPORTS=$(CHECKS_LOG) FLAT_INSERTION_LIMIT=100 FLAT_PORT_SPREAD_LIMIT=0.01 \
	    $(CHECKS_FLAT),FAIL clock clk_core: insertion)
	$(call checks_expect_failure,flat_scan_gates,$(CHECKS_FLAT_INPUTS) FLAT_NO_SPEF=1 FLAT_CORNER=SS FLAT_MODE=scan_shift \
	    FLAT_REPORTS=$(CHECKS_LOG) FLAT_GATE_CELLS=NOGATE* $(CHECKS_FLAT),no clock gate found for scan shift)
