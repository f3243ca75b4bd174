# Physical design flow: synthesis through ORFS, then the project's own stages
#
# Every stage's output depends on a stamp beside it (OUTPUT.stamp) instead of
# the dates of its inputs. The stamp holds a hash of the committed scripts and
# the files they source, the settings, SDC and RTL, the recipe's environment
# and the upstream stage's key, and it is rewritten only when that hash
# changes. A fresh checkout therefore redoes only the stages whose inputs
# changed, while an empty build folder runs them all.

FLOW_DIR      := $(CURDIR)/flow
FLOW_OUT      := $(CURDIR)/build/flow
NUM_CORES     ?= 4
# Threads of each level's stages, pinned, since the placer and the router
# give the same result again only at the same count: the partition's stages
# run on four, and its routing stage and rounds, which route, on eight; the
# top's on eight.
CORES_combiner_lane  ?= $(NUM_CORES)
CORES_pusch_combiner ?= 8
ROUTE_CORES_combiner_lane  ?= 8
ROUTE_CORES_pusch_combiner ?= $(CORES_pusch_combiner)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_RTL       = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_OUT := $(FLOW_OUT)/combiner_lane
TOP_OUT  := $(FLOW_OUT)/pusch_combiner

# Run ORFS synthesis of one level. The platform sets DONT_USE_CELLS itself,
# so the list goes on make's command line.
define flow_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	    WORK_HOME=$(FLOW_OUT)/$(1)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(FLOW_OUT)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	python3 $(FLOW_DIR)/scripts/netlist.py $(FLOW_OUT)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	    $(FLOW_OUT)/$(1)/synth.v combiner_lane
endef

# Run one of the project's stages in openroad, with its log, on the level's
# threads or on those that a fifth argument names.
define flow_stage
	@mkdir -p $(FLOW_OUT)/$(1)/logs
	@echo "flow: $(1) $(3)"
	@FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_OUT)/$(1) NUM_CORES=$(or $(5),$(CORES_$(1))) $(4) \
	    openroad -no_init -exit -threads $(or $(5),$(CORES_$(1))) $(2) > $(FLOW_OUT)/$(1)/logs/$(3).log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/$(1)/logs/$(3).log; echo "flow: $(1) $(3) failed"; exit 1; }
	@grep -E '^(stage|floorplan|macros|pins|scan|global|global_ci|place|views|selftest|cts|route|finish|eco|close|mend|relink|grid):|^\[ERROR' $(FLOW_OUT)/$(1)/logs/$(3).log || true
endef

# Route an ECO or closing round's layout in passes, each in an openroad
# session of its own (flow/scripts/route_pass.tcl): up to ROUTE_PASSES of
# them, until one ends clean. A pass that ends neither clean nor asking for
# another, or a last pass with markers left, stops make.
ROUTE_PASSES ?= 3
define flow_route_passes
	@for pass in $$(seq 1 $(ROUTE_PASSES)); do \
	    echo "flow: $(1) $(2)_route pass $$pass"; \
	    log=$(FLOW_OUT)/$(1)/logs/$(2)_route_$$pass.log; \
	    FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_OUT)/$(1) NUM_CORES=$(ROUTE_CORES_$(1)) ROUTE_STAGE=$(2) ROUTE_PASS=$$pass \
	        openroad -no_init -exit -threads $(ROUTE_CORES_$(1)) $(FLOW_DIR)/scripts/route_pass.tcl > $$log 2>&1 \
	        || { tail -20 $$log; echo "flow: $(1) $(2)_route pass $$pass failed"; exit 1; }; \
	    grep -E '^(stage|$(2)_route):|^\[ERROR' $$log; \
	    if grep -q '^$(2)_route: clean' $$log; then exit 0; fi; \
	    grep -q '^$(2)_route: route again' $$log \
	        || { tail -20 $$log; echo "flow: $(1) $(2)_route pass $$pass ended without a verdict"; exit 1; }; \
	done; \
	echo "flow: $(1) $(2)_route left markers after $(ROUTE_PASSES) passes"; exit 1
endef

# Key a stage's output to its upstream outputs, committed files and recipe
# environment. The line runs under make -n too, so a dry run names exactly
# the stages that would run, and it leaves its new stamps behind: an edit
# tried under make -n and then undone still reruns its stages. Outputs are
# still compared by date with their stamps, so a restored build folder must
# keep its dates.
FLOW_STAMP := python3 $(FLOW_DIR)/scripts/stamp.py

define flow_key
$(1).stamp: $(2) flow-force
	+@$$(FLOW_STAMP) $$@ $(3) $(foreach output,$(2),--after $(output)) $(if $(4),--env '$(4)')
endef

# Key an ECO round, which rewrites the final layout in place. Its history
# lists the rounds applied since the layout was made, so a round found there
# is skipped and a new one is applied on top. A round is named by the
# parasitics it repairs on, whose content is left out of the key because
# sign-off extracts them again from the layout that the round rewrote. A
# round on parasitics that the history names, but with other inputs, stops
# with an error, since the layout must then be made again first.
define flow_round
$(1).stamp: $(2) flow-force
	+@$$(FLOW_STAMP) $$@ $(3) $(foreach output,$(2),--after $(output)) --round '$(4)' --env '$(5)'
endef

# Record a round in its history once it has ended.
define flow_round_done
	@$(FLOW_STAMP) --record $(1).stamp
endef

.PHONY: flow-force
flow-force:

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-check-floorplan
.PHONY: lane-cts lane-route lane-final lane-eco lane-port lane-close lane-mend
.PHONY: top-synth top-floorplan top-place top-check-floorplan
.PHONY: ci-place ci-check-floorplan check-floorplan-selftest

# combiner_lane
lane-synth: $(LANE_OUT)/synth.v
lane-floorplan: $(LANE_OUT)/pdn.odb
lane-place: $(LANE_OUT)/place.odb
lane-views: $(LANE_OUT)/views/combiner_lane.lef

$(eval $(call flow_key,$(LANE_OUT)/synth.v,,--rtl designs/combiner_lane.json \
    $(FLOW_DIR)/combiner_lane/config.mk $(FLOW_DIR)/sdc/combiner_lane_func.sdc $(FLOW_DIR)/scripts/netlist.py, \
    DONT_USE_CELLS=$(FLOW_DONT_USE)))
$(LANE_OUT)/synth.v: $(LANE_OUT)/synth.v.stamp
	$(call flow_synth,combiner_lane)

$(eval $(call flow_key,$(LANE_OUT)/floorplan.odb,$(LANE_OUT)/synth.v,$(FLOW_DIR)/scripts/floorplan.tcl))
$(LANE_OUT)/floorplan.odb: $(LANE_OUT)/synth.v $(LANE_OUT)/floorplan.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/floorplan.tcl,floorplan)
$(eval $(call flow_key,$(LANE_OUT)/macros.odb,$(LANE_OUT)/floorplan.odb,$(FLOW_DIR)/combiner_lane/macros.tcl))
$(LANE_OUT)/macros.odb: $(LANE_OUT)/floorplan.odb $(LANE_OUT)/macros.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/combiner_lane/macros.tcl,macros)
$(eval $(call flow_key,$(LANE_OUT)/pins.odb,$(LANE_OUT)/macros.odb,$(FLOW_DIR)/combiner_lane/pins.tcl))
$(LANE_OUT)/pins.odb: $(LANE_OUT)/macros.odb $(LANE_OUT)/pins.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/combiner_lane/pins.tcl,pins)
$(eval $(call flow_key,$(LANE_OUT)/pdn.odb,$(LANE_OUT)/pins.odb,$(FLOW_DIR)/combiner_lane/pdn.tcl))
$(LANE_OUT)/pdn.odb: $(LANE_OUT)/pins.odb $(LANE_OUT)/pdn.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/combiner_lane/pdn.tcl,pdn)
$(eval $(call flow_key,$(LANE_OUT)/scan.odb,$(LANE_OUT)/pdn.odb,$(FLOW_DIR)/scripts/scan.tcl))
$(LANE_OUT)/scan.odb: $(LANE_OUT)/pdn.odb $(LANE_OUT)/scan.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/scan.tcl,scan)
$(eval $(call flow_key,$(LANE_OUT)/global.odb,$(LANE_OUT)/scan.odb,$(FLOW_DIR)/scripts/global.tcl))
$(LANE_OUT)/global.odb: $(LANE_OUT)/scan.odb $(LANE_OUT)/global.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/global.tcl,global)
$(eval $(call flow_key,$(LANE_OUT)/place.odb,$(LANE_OUT)/global.odb,$(FLOW_DIR)/scripts/place.tcl))
$(LANE_OUT)/place.odb: $(LANE_OUT)/global.odb $(LANE_OUT)/place.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/place.tcl,place)

# clock tree, routing and the final layout
lane-cts: $(LANE_OUT)/cts.odb
lane-route: $(LANE_OUT)/route.odb
lane-final: $(LANE_OUT)/final.gds $(LANE_OUT)/views/final.done

$(eval $(call flow_key,$(LANE_OUT)/cts.odb,$(LANE_OUT)/place.odb,$(FLOW_DIR)/scripts/cts.tcl))
$(LANE_OUT)/cts.odb: $(LANE_OUT)/place.odb $(LANE_OUT)/cts.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/cts.tcl,cts)
$(eval $(call flow_key,$(LANE_OUT)/route.odb,$(LANE_OUT)/cts.odb,$(FLOW_DIR)/scripts/route.tcl))
$(LANE_OUT)/route.odb: $(LANE_OUT)/cts.odb $(LANE_OUT)/route.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/route.tcl,route,,$(ROUTE_CORES_combiner_lane))
# The finishing stage is keyed on its ECO round's scripts as well, because a
# round rewrites the final layout and can be redone only from a new one.
$(eval $(call flow_key,$(LANE_OUT)/final.gds,$(LANE_OUT)/route.odb,$(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/route_pass.tcl $(FLOW_DIR)/scripts/views.tcl))
$(LANE_OUT)/final.gds: $(LANE_OUT)/route.odb $(LANE_OUT)/final.gds.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/finish.tcl,finish)

# The routed views replace the placed ones, a corner a session.
$(eval $(call flow_key,$(LANE_OUT)/views/final.done,$(LANE_OUT)/final.gds,$(FLOW_DIR)/scripts/views.tcl,VIEW_CORNER=SS VIEW_CORNER=TT VIEW_CORNER=FF))
$(LANE_OUT)/views/final.done: $(LANE_OUT)/final.gds $(LANE_OUT)/views/final.done.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_slow,VIEW_CORNER=SS)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_typ,VIEW_CORNER=TT)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_fast,VIEW_CORNER=FF)
	@touch $@

# An ECO round on the routed layout writes a new final layout and its views.
# It repairs on the parasitics that sign-off extracted from the routed layout
# (LANE_ECO_SPEF, a folder with SS.spef and FF.spef).
# The round repairs setup to 10 ps, since the nets it reroutes are timed on
# global-route estimates until sign-off extracts them again.
LANE_ECO_SPEF   ?= $(CURDIR)/build/signoff/combiner_lane_route/parasitics
LANE_ECO_MARGIN ?= 10
TOP_ECO_SPEF    ?= $(CURDIR)/build/signoff/pusch_combiner_route/parasitics

lane-eco: $(LANE_OUT)/eco.rounds

$(eval $(call flow_round,$(LANE_OUT)/eco.rounds,$(LANE_OUT)/final.gds,$(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/route_pass.tcl $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/views.tcl,$(LANE_ECO_SPEF), \
    ECO_SPEF_DIR=$(LANE_ECO_SPEF) ECO_SETUP_MARGIN=$(LANE_ECO_MARGIN) FINISH_SOURCE=eco VIEW_CORNER=SS VIEW_CORNER=TT VIEW_CORNER=FF))
$(LANE_OUT)/eco.rounds: $(LANE_OUT)/final.gds $(LANE_OUT)/eco.rounds.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/eco.tcl,eco,ECO_SPEF_DIR=$(LANE_ECO_SPEF) ECO_SETUP_MARGIN=$(LANE_ECO_MARGIN),$(ROUTE_CORES_combiner_lane))
	$(call flow_route_passes,combiner_lane,eco)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/finish.tcl,finish_eco,FINISH_SOURCE=eco)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_slow,VIEW_CORNER=SS)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_typ,VIEW_CORNER=TT)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_fast,VIEW_CORNER=FF)
	@touch $(LANE_OUT)/views/final.done
	$(call flow_round_done,$@)

# The port clock round moves the port registers that the ECO round left
# late onto a clock branch of their own, on sign-off's extraction of the
# ECO round's layout (flow/combiner_lane/port_clock.tcl), and the closing
# round repairs setup, hold and slew on sign-off's extraction of the port
# clock round's layout (flow/combiner_lane/close.tcl). Each rewrites the
# final layout after the rounds before it, whose histories are then dated
# after the new layout again, so that make does not repeat them; the
# closing round writes the views.
LANE_PORT_SPEF  ?= $(CURDIR)/build/signoff/combiner_lane_eco/parasitics
LANE_CLOSE_SPEF ?= $(CURDIR)/build/signoff/combiner_lane_port/parasitics
lane-port: $(LANE_OUT)/port.rounds
lane-close: $(LANE_OUT)/close.rounds

$(eval $(call flow_round,$(LANE_OUT)/port.rounds,$(LANE_OUT)/eco.rounds,$(FLOW_DIR)/combiner_lane/port_clock.tcl $(FLOW_DIR)/scripts/route_pass.tcl $(FLOW_DIR)/scripts/finish.tcl,$(LANE_PORT_SPEF), \
    ECO_SPEF_DIR=$(LANE_PORT_SPEF) FINISH_SOURCE=port))
$(LANE_OUT)/port.rounds: $(LANE_OUT)/eco.rounds $(LANE_OUT)/port.rounds.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/combiner_lane/port_clock.tcl,port,ECO_SPEF_DIR=$(LANE_PORT_SPEF),$(ROUTE_CORES_combiner_lane))
	$(call flow_route_passes,combiner_lane,port)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/finish.tcl,finish_port,FINISH_SOURCE=port)
	@touch $(LANE_OUT)/eco.rounds
	$(call flow_round_done,$@)

$(eval $(call flow_round,$(LANE_OUT)/close.rounds,$(LANE_OUT)/port.rounds,$(FLOW_DIR)/combiner_lane/close.tcl $(FLOW_DIR)/scripts/route_pass.tcl $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/views.tcl,$(LANE_CLOSE_SPEF), \
    ECO_SPEF_DIR=$(LANE_CLOSE_SPEF) FINISH_SOURCE=close VIEW_CORNER=SS VIEW_CORNER=TT VIEW_CORNER=FF))
$(LANE_OUT)/close.rounds: $(LANE_OUT)/port.rounds $(LANE_OUT)/close.rounds.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/combiner_lane/close.tcl,close,ECO_SPEF_DIR=$(LANE_CLOSE_SPEF),$(ROUTE_CORES_combiner_lane))
	$(call flow_route_passes,combiner_lane,close)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/finish.tcl,finish_close,FINISH_SOURCE=close)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_slow,VIEW_CORNER=SS)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_typ,VIEW_CORNER=TT)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_fast,VIEW_CORNER=FF)
	@touch $(LANE_OUT)/views/final.done $(LANE_OUT)/eco.rounds
	@touch $(LANE_OUT)/port.rounds
	$(call flow_round_done,$@)

# The electrical round repairs slew, capacitance and hold on sign-off's
# extraction of the closing round's layout (flow/combiner_lane/mend.tcl),
# since the nets that the rounds before it rerouted were repaired on their
# global routes; it writes the views, and dates the histories of the
# rounds before it after the new layout, as the closing round does.
LANE_MEND_SPEF  ?= $(CURDIR)/build/signoff/combiner_lane_close/parasitics
lane-mend: $(LANE_OUT)/mend.rounds

$(eval $(call flow_round,$(LANE_OUT)/mend.rounds,$(LANE_OUT)/close.rounds,$(FLOW_DIR)/combiner_lane/mend.tcl $(FLOW_DIR)/scripts/route_pass.tcl $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/views.tcl,$(LANE_MEND_SPEF), \
    ECO_SPEF_DIR=$(LANE_MEND_SPEF) FINISH_SOURCE=mend VIEW_CORNER=SS VIEW_CORNER=TT VIEW_CORNER=FF))
$(LANE_OUT)/mend.rounds: $(LANE_OUT)/close.rounds $(LANE_OUT)/mend.rounds.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/combiner_lane/mend.tcl,mend,ECO_SPEF_DIR=$(LANE_MEND_SPEF),$(ROUTE_CORES_combiner_lane))
	$(call flow_route_passes,combiner_lane,mend)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/finish.tcl,finish_mend,FINISH_SOURCE=mend)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_slow,VIEW_CORNER=SS)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_typ,VIEW_CORNER=TT)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_fast,VIEW_CORNER=FF)
	@touch $(LANE_OUT)/views/final.done $(LANE_OUT)/eco.rounds
	@touch $(LANE_OUT)/port.rounds
	@touch $(LANE_OUT)/close.rounds
	$(call flow_round_done,$@)

# Write each corner's view in a session of its own.
$(eval $(call flow_key,$(LANE_OUT)/views/combiner_lane.lef,$(LANE_OUT)/place.odb,$(FLOW_DIR)/scripts/views.tcl,VIEW_CORNER=SS VIEW_CORNER=TT VIEW_CORNER=FF))
$(LANE_OUT)/views/combiner_lane.lef: $(LANE_OUT)/place.odb $(LANE_OUT)/views/combiner_lane.lef.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_slow,VIEW_CORNER=SS)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_typ,VIEW_CORNER=TT)
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/views.tcl,views_fast,VIEW_CORNER=FF)

lane-check-floorplan: $(LANE_OUT)/place.odb
	CHECK_LEVEL=combiner_lane openroad -no_init -exit scripts/check_floorplan.tcl

ci-check-floorplan: $(LANE_OUT)/global_ci.odb
	CHECK_LEVEL=combiner_lane CHECK_INPUT=$(LANE_OUT)/global_ci.odb openroad -no_init -exit scripts/check_floorplan.tcl

# pusch_combiner
top-synth: $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/pdn.odb
top-place: $(TOP_OUT)/place.odb

$(eval $(call flow_key,$(TOP_OUT)/synth.v,,--rtl design.json $(FLOW_DIR)/pusch_combiner/config.mk \
    $(FLOW_DIR)/pusch_combiner/canonicalize.tcl $(FLOW_DIR)/sdc/pusch_combiner_func.sdc $(FLOW_DIR)/scripts/netlist.py, \
    DONT_USE_CELLS=$(FLOW_DONT_USE)))
$(TOP_OUT)/synth.v: $(TOP_OUT)/synth.v.stamp
	$(call flow_synth,pusch_combiner)

$(eval $(call flow_key,$(TOP_OUT)/floorplan.odb,$(TOP_OUT)/synth.v $(LANE_OUT)/views/final.done,$(FLOW_DIR)/scripts/floorplan.tcl \
    --optional $(LANE_OUT)/eco.rounds --optional $(LANE_OUT)/port.rounds --optional $(LANE_OUT)/close.rounds \
    --optional $(LANE_OUT)/mend.rounds))
$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/synth.v $(LANE_OUT)/views/final.done $(TOP_OUT)/floorplan.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/floorplan.tcl,floorplan)
$(eval $(call flow_key,$(TOP_OUT)/macros.odb,$(TOP_OUT)/floorplan.odb,$(FLOW_DIR)/pusch_combiner/macros.tcl))
$(TOP_OUT)/macros.odb: $(TOP_OUT)/floorplan.odb $(TOP_OUT)/macros.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/pusch_combiner/macros.tcl,macros)
$(eval $(call flow_key,$(TOP_OUT)/pins.odb,$(TOP_OUT)/macros.odb,$(FLOW_DIR)/pusch_combiner/pins.tcl))
$(TOP_OUT)/pins.odb: $(TOP_OUT)/macros.odb $(TOP_OUT)/pins.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/pusch_combiner/pins.tcl,pins)
$(eval $(call flow_key,$(TOP_OUT)/pdn.odb,$(TOP_OUT)/pins.odb,$(FLOW_DIR)/pusch_combiner/pdn.tcl))
$(TOP_OUT)/pdn.odb: $(TOP_OUT)/pins.odb $(TOP_OUT)/pdn.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/pusch_combiner/pdn.tcl,pdn)
$(eval $(call flow_key,$(TOP_OUT)/scan.odb,$(TOP_OUT)/pdn.odb,$(FLOW_DIR)/scripts/scan.tcl))
$(TOP_OUT)/scan.odb: $(TOP_OUT)/pdn.odb $(TOP_OUT)/scan.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/scan.tcl,scan)
$(eval $(call flow_key,$(TOP_OUT)/global.odb,$(TOP_OUT)/scan.odb,$(FLOW_DIR)/scripts/global.tcl))
$(TOP_OUT)/global.odb: $(TOP_OUT)/scan.odb $(TOP_OUT)/global.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/global.tcl,global)
# The top's placement repairs setup after the common stage
# (flow/pusch_combiner/place.tcl).
$(eval $(call flow_key,$(TOP_OUT)/place.odb,$(TOP_OUT)/global.odb,$(FLOW_DIR)/pusch_combiner/place.tcl))
$(TOP_OUT)/place.odb: $(TOP_OUT)/global.odb $(TOP_OUT)/place.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/pusch_combiner/place.tcl,place)

# clock trees with the partition trunk, routing and the final layout
.PHONY: top-cts top-route top-final
top-cts: $(TOP_OUT)/cts.odb
top-route: $(TOP_OUT)/route.odb
top-final: $(TOP_OUT)/final.gds

$(eval $(call flow_key,$(TOP_OUT)/cts.odb,$(TOP_OUT)/place.odb,$(FLOW_DIR)/pusch_combiner/cts.tcl))
$(TOP_OUT)/cts.odb: $(TOP_OUT)/place.odb $(TOP_OUT)/cts.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/pusch_combiner/cts.tcl,cts)
$(eval $(call flow_key,$(TOP_OUT)/route.odb,$(TOP_OUT)/cts.odb,$(FLOW_DIR)/scripts/route.tcl))
$(TOP_OUT)/route.odb: $(TOP_OUT)/cts.odb $(TOP_OUT)/route.odb.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/route.tcl,route,,$(ROUTE_CORES_pusch_combiner))
$(eval $(call flow_key,$(TOP_OUT)/final.gds,$(TOP_OUT)/route.odb $(LANE_OUT)/final.gds,$(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/relink.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/route_pass.tcl \
    --optional $(LANE_OUT)/eco.rounds --optional $(LANE_OUT)/port.rounds --optional $(LANE_OUT)/close.rounds \
    --optional $(LANE_OUT)/mend.rounds))
$(TOP_OUT)/final.gds: $(TOP_OUT)/route.odb $(LANE_OUT)/final.gds $(TOP_OUT)/final.gds.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/finish.tcl,finish)

# The top's ECO round starts from the final layout, which make built on the
# partition's views from the same run (the top's floorplan is keyed on
# them). It is not relinked through DEF: the DEF drops the netlist's
# hierarchy, whose net names sign-off's extraction uses, and the round that
# read it so (top_route_7) left thousands of nets without parasitics and
# timed setup 77 ps better and hold 39 ps worse than sign-off on the same
# extraction (runs/timer_correlation.rst). relink.tcl stays for a top that
# must be carried onto a newer partition without being built again. The
# round repairs hold as well, within eco.tcl's budget of 10% of the cells.
.PHONY: top-eco
top-eco: $(TOP_OUT)/eco.rounds

$(eval $(call flow_round,$(TOP_OUT)/eco.rounds,$(TOP_OUT)/final.gds,$(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/route_pass.tcl $(FLOW_DIR)/scripts/finish.tcl,$(TOP_ECO_SPEF), \
    ECO_SPEF_DIR=$(TOP_ECO_SPEF) FINISH_SOURCE=eco))
$(TOP_OUT)/eco.rounds: $(TOP_OUT)/final.gds $(TOP_OUT)/eco.rounds.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/eco.tcl,eco,ECO_SPEF_DIR=$(TOP_ECO_SPEF))
	$(call flow_route_passes,pusch_combiner,eco)
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/finish.tcl,finish_eco,FINISH_SOURCE=eco)
	$(call flow_round_done,$@)

# The closing round mends what the ECO round leaves, on sign-off's
# extraction of the ECO round's layout: its router markers, clock pins over
# the slew limit and scan inputs short of hold (flow/pusch_combiner/close.tcl).
# It rewrites the final layout after the ECO round, whose history is then
# dated after the new layout again, so that make does not repeat that round.
TOP_CLOSE_SPEF ?= $(CURDIR)/build/signoff/pusch_combiner_eco/parasitics
.PHONY: top-close
top-close: $(TOP_OUT)/close.rounds

$(eval $(call flow_round,$(TOP_OUT)/close.rounds,$(TOP_OUT)/eco.rounds,$(FLOW_DIR)/pusch_combiner/close.tcl $(FLOW_DIR)/scripts/route_pass.tcl $(FLOW_DIR)/scripts/finish.tcl,$(TOP_CLOSE_SPEF), \
    ECO_SPEF_DIR=$(TOP_CLOSE_SPEF) FINISH_SOURCE=close))
$(TOP_OUT)/close.rounds: $(TOP_OUT)/eco.rounds $(TOP_OUT)/close.rounds.stamp
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/pusch_combiner/close.tcl,close,ECO_SPEF_DIR=$(TOP_CLOSE_SPEF))
	$(call flow_route_passes,pusch_combiner,close)
	$(call flow_stage,pusch_combiner,$(FLOW_DIR)/scripts/finish.tcl,finish_close,FINISH_SOURCE=close)
	@touch $(TOP_OUT)/eco.rounds
	$(call flow_round_done,$@)

top-check-floorplan: $(TOP_OUT)/place.odb
	CHECK_LEVEL=pusch_combiner openroad -no_init -exit scripts/check_floorplan.tcl

# CI: the partition through global placement by wirelength
ci-place: $(LANE_OUT)/global_ci.odb

$(eval $(call flow_key,$(LANE_OUT)/global_ci.odb,$(LANE_OUT)/scan.odb,$(FLOW_DIR)/scripts/global.tcl,FLOW_GLOBAL_CI=1))
$(LANE_OUT)/global_ci.odb: $(LANE_OUT)/scan.odb $(LANE_OUT)/global_ci.odb.stamp
	$(call flow_stage,combiner_lane,$(FLOW_DIR)/scripts/global.tcl,global_ci,FLOW_GLOBAL_CI=1)

# The check must fail on a partition whose first bank is turned R180.
check-floorplan-selftest: $(LANE_OUT)/global_ci.odb
	@mkdir -p $(LANE_OUT)/selftest
	cd $(CURDIR) && FLOW_LEVEL=combiner_lane FLOW_OUT=$(LANE_OUT) openroad -no_init -exit \
	    $(FLOW_DIR)/scripts/rotated_bank.tcl > $(LANE_OUT)/selftest/rotate.log 2>&1
	@if CHECK_LEVEL=combiner_lane CHECK_INPUT=$(LANE_OUT)/selftest/rotated.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(LANE_OUT)/selftest/check.log 2>&1; then \
	    echo "check-floorplan-selftest: FAIL, the rotated bank passed"; exit 1; \
	else \
	    grep "FAIL" $(LANE_OUT)/selftest/check.log; echo "check-floorplan-selftest: PASS, the rotated bank was caught"; \
	fi

# names for the project's Makefile
LANE_PLACED_ODB := $(LANE_OUT)/global_ci.odb
TOP_SYNTH_V     := $(TOP_OUT)/synth.v

.PHONY: floorplan-check
floorplan-check: ci-check-floorplan check-floorplan-selftest
