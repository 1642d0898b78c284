# Blowhole-DEM build: synthesis, layout, checks and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

# Design
design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
TOP         := $(call design_field,["top"])
RTL_FILES   := $(call design_field,["files"])
MACROS      := $(call design_field,["macros"])
MACRO_COUNT := 8

FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift.sdc
SIGNOFF_DIR    := /opt/signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml

BUILD         := build
STAMPS        := $(BUILD)/stamps
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR     := $(BUILD)/equiv

include tools/tools.mk

# The layout stages come from flow/flow.mk, which sets
#   FLOW_CI_TARGETS  the stages from floorplan through global placement
#   PLACED_DEF       the placed DEF, for the early sign-off check
#   PLACED_NETLIST   the placed netlist with scan, for the equivalence check
#   HANDOFF_NETLIST  the routed netlist after the ECO stage, which is handed off
#   HANDOFF_VIEWS    GDS, LEF, Liberty, netlist, SPEF and SDC for integration
#   FLOW_CLEAN       its own output folders
-include flow/flow.mk

# The project's own checks and simulations
include scripts/checks.mk
include scripts/power.mk
-include scripts/sim.mk
include scripts/gates.mk
include scripts/mbist.mk
include scripts/loader_sweep.mk
include scripts/status_mutants.mk

.PHONY: synth equiv equiv-flow equiv-handoff check-early ci ci-model ci-signoff ci-flow flow-defined handoff clean FORCE

# Content stamps
# A stage's outputs depend on its stamp, never on its inputs directly. The
# stamp takes the inputs as prerequisites and is rewritten only when their
# sha256, or the words in STAGE_SETTINGS, change, so a fresh clone or a
# touched file redoes nothing. A new stage follows the same three lines:
#   $(STAMPS)/place.sha256: $(SYNTH_NETLIST) flow/place.tcl
#   place_SETTINGS = $(PLACE_DENSITY)
#   $(BUILD)/layout/placed.def: $(STAMPS)/place.sha256
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$($*_SETTINGS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: design.json $(RTL_FILES) $(FUNC_SDC) $(SIGNOFF_DIR)/sdc.tcl $(SYNTH_TOOL_FILES) \
	$(SLOW_LIBS) $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)
synth_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_VERSION)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	$(synth_recipe)

# Equivalence of the synthesized netlist
equiv: $(EQUIV_DIR)/synth/passed

$(STAMPS)/equiv-synth.sha256: $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES) $(SLOW_LIBS)
equiv-synth_SETTINGS = $(EQUIV_VERSION)

$(EQUIV_DIR)/synth/passed: $(STAMPS)/equiv-synth.sha256
	$(call equiv_recipe,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth)
	touch $@

# Equivalence of the placed netlist, with scan
equiv-flow: $(EQUIV_DIR)/flow/passed

$(STAMPS)/equiv-flow.sha256: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES) $(SLOW_LIBS)
equiv-flow_SETTINGS = $(EQUIV_VERSION)

$(EQUIV_DIR)/flow/passed: $(STAMPS)/equiv-flow.sha256
	$(if $(PLACED_NETLIST),,$(error PLACED_NETLIST is not set: flow/flow.mk is missing or gives no placed netlist))
	$(call equiv_recipe,$(PLACED_NETLIST),$(EQUIV_DIR)/flow,scan)
	touch $@

# Equivalence of the hand-off netlist: the routed block after the ECO stage,
# with its clock trees, repair and hold buffers, scan enable held low
equiv-handoff: $(EQUIV_DIR)/handoff/passed

$(STAMPS)/equiv-handoff.sha256: $(HANDOFF_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES) $(SLOW_LIBS)
equiv-handoff_SETTINGS = $(EQUIV_VERSION)

$(EQUIV_DIR)/handoff/passed: $(STAMPS)/equiv-handoff.sha256
	$(if $(HANDOFF_NETLIST),,$(error HANDOFF_NETLIST is not set: flow/flow.mk is missing or gives no hand-off netlist))
	$(call equiv_recipe,$(HANDOFF_NETLIST),$(EQUIV_DIR)/handoff,scan)
	touch $@

# Early sign-off on the placed DEF, or on the synthesized netlist before placement exists
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

check-early: $(EARLY_INPUT)
	$(PINNED) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(BUILD)/signoff-early

# Continuous integration
# The model's own checks, the clock gate activity bench, the memory test's
# own benches, the loader sweep, the sign-off groups that need only the
# sources (mutants since the bench first passed, coverage since the RTL
# freeze), then the flow
# through global placement with its early sign-off and its equivalence, and
# the supply configurations generated again from the phase logs and the
# block's grid.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

ci: ci-model gate-activity mbist-test loader-sweep status-mutants ci-signoff ci-flow check-supply-config sram-offsets

ci-model:
	python3 model/check_model.py

ci-signoff:
	$(PINNED) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci

ci-flow: flow-defined $(FLOW_CI_TARGETS) check-early equiv-flow

flow-defined:
	$(if $(and $(FLOW_CI_TARGETS),$(PLACED_DEF),$(PLACED_NETLIST)),,$(error flow/flow.mk is missing or does not set FLOW_CI_TARGETS, PLACED_DEF and PLACED_NETLIST))

# Views for chip integration
handoff: $(HANDOFF_VIEWS)
	$(if $(HANDOFF_VIEWS),,$(error flow/flow.mk is missing or does not set HANDOFF_VIEWS))

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-ci $(STAMPS) $(FLOW_CLEAN)
