# Power of the sustained workload by group, by unit and by phase

.PHONY: power-report test-power clock-tree-report

TOP   ?= blowhole_dem
BUILD ?= build

POWER_DIR    ?= $(BUILD)/power
POWER_TEST   ?= workload
POWER_SYMBOL ?= 3
POWER_RUNS   := whole setup load busy
POWER_PYTHON ?= python3

POWER_BENCH       = $(call design_field,["bench"]["files"])
POWER_BENCH_TOP   = $(call design_field,["bench"]["top"])
POWER_MONITOR     := scripts/power_phases.sv
POWER_MONITOR_TOP := power_phases

# Phase boundaries of the workload, from the RTL
PHASES_DIR := $(BUILD)/phases
PHASES_LOG := $(PHASES_DIR)/phases.log

$(STAMPS)/phases.sha256: design.json $(RTL_FILES) $(POWER_MONITOR) $(POWER_BENCH)
phases_SETTINGS = $(POWER_TEST)

$(PHASES_LOG): $(STAMPS)/phases.sha256
	$(call sim_file_list,$(PHASES_DIR)/files.f,$(RTL_FILES),$(POWER_BENCH) $(POWER_MONITOR))
	$(call bench_run,$(POWER_BENCH_TOP) $(POWER_MONITOR_TOP),$(PHASES_DIR)/files.f,+test=$(POWER_TEST),$@.next)
	grep '^PHASE ' $@.next
	mv $@.next $@

# Phase boundaries of the memory test run
# The run expects the stuck bit of the carrier map's project model, which
# the sign-off's bench uses in place of the kit's model of that SRAM.
TEST_RUN_NAME   := mbist
TEST_PHASES_DIR := $(BUILD)/phases-test
TEST_PHASES_LOG := $(TEST_PHASES_DIR)/phases.log
TEST_MAP_MODEL  := tb/map_sram_model.v
TEST_MAP_MACRO  := RM_IHPSG13_1P_512x16_c2_bm_bist

$(STAMPS)/phases-test.sha256: design.json $(RTL_FILES) $(POWER_MONITOR) $(POWER_BENCH) $(TEST_MAP_MODEL)
phases-test_SETTINGS = $(TEST_RUN_NAME)

$(TEST_PHASES_LOG): $(STAMPS)/phases-test.sha256
	$(call sim_file_list,$(TEST_PHASES_DIR)/files.f,$(RTL_FILES),$(POWER_BENCH) $(POWER_MONITOR))
	sed -i 's|^.*/$(TEST_MAP_MACRO)\.v$$|$(TEST_MAP_MODEL)|' $(TEST_PHASES_DIR)/files.f
	grep -qx '$(TEST_MAP_MODEL)' $(TEST_PHASES_DIR)/files.f
	$(call bench_run,$(POWER_BENCH_TOP) $(POWER_MONITOR_TOP),$(TEST_PHASES_DIR)/files.f,+test=$(TEST_RUN_NAME),$@.next)
	grep '^PHASE ' $@.next
	mv $@.next $@

# The routed layout is measured as the build folder holds it and is not
# rebuilt here. POWER_TEST must be the run that the sign-off configuration
# names as its power workload, so that the phase times fit its activity.
# The window configurations include the settings that the sign-off
# configurations share, without the sign-off's own busy window.
power-report: $(PHASES_LOG)
	$(if $(FINAL_DEF),,$(error power-report: flow/flow.mk is missing or does not set FINAL_DEF))
	@test -f $(FINAL_DEF) || { echo "power-report: the routed layout $(FINAL_DEF) is missing"; exit 1; }
	rm -rf $(POWER_DIR)

# Window configurations
	$(POWER_PYTHON) scripts/power_report.py windows --phases $(PHASES_LOG) \
		--symbol $(POWER_SYMBOL) --include signoff/$(TOP)_common.toml --output-dir $(POWER_DIR)
	for run in $(POWER_RUNS); do signoff validate $(POWER_DIR)/$$run.toml; done

# Power runs, side by side
	declare -A pid; \
	for run in $(POWER_RUNS); do \
		$(PINNED) signoff run $(POWER_DIR)/$$run.toml --only power -j $(THREADS) --out $(POWER_DIR)/$$run \
			> $(POWER_DIR)/$$run.log 2>&1 & \
		pid[$$run]=$$!; \
	done; \
	failed=""; \
	for run in $(POWER_RUNS); do \
		wait $${pid[$$run]} || failed="$$failed $$run"; \
		grep -E '^(PASS|FAIL|figures:|SIGNOFF)' $(POWER_DIR)/$$run.log | sed "s/^/$$run: /" || true; \
	done; \
	if [ -n "$$failed" ]; then echo "power-report: power runs failed:$$failed"; exit 1; fi

# Tables
	$(POWER_PYTHON) scripts/power_report.py report $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_DIR)/$(run)) \
		--phases $(PHASES_LOG) --symbol $(POWER_SYMBOL) --output $(POWER_DIR)/report.rst

# Power of the memory test over its own window, by group and by unit
TEST_POWER_DIR ?= $(BUILD)/test-power

test-power: $(TEST_PHASES_LOG)
	$(if $(FINAL_DEF),,$(error test-power: flow/flow.mk is missing or does not set FINAL_DEF))
	@test -f $(FINAL_DEF) || { echo "test-power: the routed layout $(FINAL_DEF) is missing"; exit 1; }
	rm -rf $(TEST_POWER_DIR)
	$(POWER_PYTHON) scripts/power_report.py test-window --phases $(TEST_PHASES_LOG) \
		--include signoff/$(TOP)_common.toml --output $(TEST_POWER_DIR)/test.toml
	signoff validate $(TEST_POWER_DIR)/test.toml
	$(PINNED) signoff run $(TEST_POWER_DIR)/test.toml --only power -j $(THREADS) --out $(TEST_POWER_DIR)/test \
		> $(TEST_POWER_DIR)/test.log 2>&1 || { tail -n 20 $(TEST_POWER_DIR)/test.log; exit 1; }
	grep -E '^(PASS|FAIL|figures:|SIGNOFF)' $(TEST_POWER_DIR)/test.log
	$(POWER_PYTHON) scripts/power_report.py report --run test=$(TEST_POWER_DIR)/test --output $(TEST_POWER_DIR)/report.rst

# Supply: the sign-off's busy window and feed points
# The static drop is judged over one symbol's busy window, fed only where
# the flow platform's chip grid crosses the block's TopMetal1 straps. The
# configuration is generated from the phase log and the block's grid, and
# the committed copy must equal what the build generates.
SUPPLY_DIR     := $(BUILD)/supply
SUPPLY_CONFIG  := signoff/$(TOP)_supply.toml
SUPPLY_BUILT   := $(SUPPLY_DIR)/$(TOP)_supply.toml
SUPPLY_TEST_CONFIG := signoff/$(TOP)_test_supply.toml
SUPPLY_TEST_BUILT  := $(SUPPLY_DIR)/$(TOP)_test_supply.toml
SUPPLY_GRID    := $(LAYOUT_DIR)/3_pdn.def
CHIP_GRID      := $(LAYOUT_PLATFORM)/pdn.tcl

.PHONY: update-supply-config check-supply-config supply-report

$(SUPPLY_BUILT) $(SUPPLY_TEST_BUILT) &: $(PHASES_LOG) $(TEST_PHASES_LOG) $(SUPPLY_GRID) $(CHIP_GRID) $(LAYOUT_TECH_LEF) \
	scripts/write_supply_config.py
	@mkdir -p $(SUPPLY_DIR)
	$(POWER_PYTHON) scripts/write_supply_config.py --phases $(PHASES_LOG) --symbol $(POWER_SYMBOL) \
		--def $(SUPPLY_GRID) --chip-grid $(CHIP_GRID) --tech-lef $(LAYOUT_TECH_LEF) --output $(SUPPLY_BUILT).next \
		--variant-dir $(SUPPLY_DIR)/variants --include signoff/$(TOP)_common.toml \
		--test-phases $(TEST_PHASES_LOG) --test-output $(SUPPLY_TEST_BUILT).next
	mv $(SUPPLY_TEST_BUILT).next $(SUPPLY_TEST_BUILT)
	mv $(SUPPLY_BUILT).next $(SUPPLY_BUILT)

update-supply-config: $(SUPPLY_BUILT) $(SUPPLY_TEST_BUILT)
	cp $(SUPPLY_BUILT) $(SUPPLY_CONFIG)
	cp $(SUPPLY_TEST_BUILT) $(SUPPLY_TEST_CONFIG)

check-supply-config: $(SUPPLY_BUILT) $(SUPPLY_TEST_BUILT)
	@failed=0; \
	for pair in "$(SUPPLY_CONFIG) $(SUPPLY_BUILT)" "$(SUPPLY_TEST_CONFIG) $(SUPPLY_TEST_BUILT)"; do \
		set -- $$pair; \
		if cmp -s $$2 $$1; then echo "PASS  $$1 equals the generated configuration"; \
		else diff $$1 $$2 | head -n 20 || true; echo "FAIL  $$1 differs from $$2: make update-supply-config"; failed=1; fi; \
	done; \
	exit $$failed

# The drop fed at the crossings over the busy window is the sign-off's own.
# For comparison, the same block fed along every strap, and over the whole
# workload, each in an output folder of its own.
SUPPLY_VARIANTS := busy_straps whole_crossings whole_straps

# The drop over a memory test, fed at the crossings, in a configuration and
# an output folder of its own
.PHONY: test-supply
TEST_SUPPLY_DIR ?= $(BUILD)/test-supply

test-supply: check-supply-config
	rm -rf $(TEST_SUPPLY_DIR)
	@mkdir -p $(TEST_SUPPLY_DIR)
	$(PINNED) signoff run $(SUPPLY_TEST_CONFIG) --only power,ir -j $(THREADS) --out $(TEST_SUPPLY_DIR) \
		> $(TEST_SUPPLY_DIR).log 2>&1 || { tail -n 20 $(TEST_SUPPLY_DIR).log; exit 1; }
	grep -E '^(PASS|FAIL|figures:|SIGNOFF)|ir_drop' $(TEST_SUPPLY_DIR).log

supply-report: $(SUPPLY_BUILT) check-supply-config
	declare -A pid; \
	for run in $(SUPPLY_VARIANTS); do \
		$(PINNED) signoff run $(SUPPLY_DIR)/variants/$$run.toml --only power,ir -j $(THREADS) --out $(SUPPLY_DIR)/$$run \
			> $(SUPPLY_DIR)/$$run.log 2>&1 & \
		pid[$$run]=$$!; \
	done; \
	failed=""; \
	for run in $(SUPPLY_VARIANTS); do \
		wait $${pid[$$run]} || failed="$$failed $$run"; \
		grep -E '^(PASS|FAIL|figures:|SIGNOFF)|ir_drop' $(SUPPLY_DIR)/$$run.log | sed "s/^/$$run: /" || true; \
	done; \
	if [ -n "$$failed" ]; then echo "supply-report: runs failed:$$failed"; exit 1; fi

# Clock power by part, and the free part of each clock tree leaf by leaf, from the whole run's
# power on the routed block: a measurement for the run records
CLOCK_TREE_RUN ?= $(POWER_DIR)/whole
CLOCK_TREE_DIR ?= $(BUILD)/clock-tree
CLOCK_TREE_TYP_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

clock-tree-report:
	@test -f $(CLOCK_TREE_RUN)/power/instances.tsv || { echo "clock-tree-report: run make power-report first"; exit 1; }
	@mkdir -p $(CLOCK_TREE_DIR)
	for clock in clk s_axil_aclk; do \
		$(POWER_PYTHON) scripts/report_clock_tree.py --def $(CLOCK_TREE_RUN)/layout/final.def \
			--lef $(CHECK_TECH_LEF) --lef $(CHECK_STDCELL_LEF) $(foreach lef,$(CHECK_MACRO_LEFS),--lef $(lef)) \
			--power $(CLOCK_TREE_RUN)/power/instances.tsv --spef $(CLOCK_TREE_RUN)/parasitics/typ_1p20V_25C.spef \
			--liberty $(CLOCK_TREE_TYP_LIB) $(foreach lib,$(wildcard $(CLOCK_TREE_RUN)/power/macro*.lib),--liberty $(lib)) \
			--reference $(LAYOUT_DIR)/6_cts.def --clock $$clock --label $(TOP) \
			--json $(CLOCK_TREE_DIR)/$$clock.json > $(CLOCK_TREE_DIR)/$$clock.md || exit 1; \
	done
	head -n 40 $(CLOCK_TREE_DIR)/clk.md
