# Power of the sustained workload by group, by unit and by phase

.PHONY: power-report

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

# The routed layout is measured as the build folder holds it and is not
# rebuilt here. POWER_TEST must be the run that the sign-off configuration
# names as its power workload, so that the phase times fit its activity.
power-report:
	$(if $(FINAL_DEF),,$(error power-report: flow/flow.mk is missing or does not set FINAL_DEF))
	@test -f $(FINAL_DEF) || { echo "power-report: the routed layout $(FINAL_DEF) is missing"; exit 1; }
	rm -rf $(POWER_DIR)

# Phase boundaries from the RTL
	$(call sim_file_list,$(POWER_DIR)/phases/files.f,$(RTL_FILES),$(POWER_BENCH) $(POWER_MONITOR))
	$(call bench_run,$(POWER_BENCH_TOP) $(POWER_MONITOR_TOP),$(POWER_DIR)/phases/files.f,+test=$(POWER_TEST),$(POWER_DIR)/phases/phases.log)
	grep '^PHASE ' $(POWER_DIR)/phases/phases.log

# Window configurations
	$(POWER_PYTHON) scripts/power_report.py windows --phases $(POWER_DIR)/phases/phases.log \
		--symbol $(POWER_SYMBOL) --include $(SIGNOFF_CONFIG) --output-dir $(POWER_DIR)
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
		--phases $(POWER_DIR)/phases/phases.log --symbol $(POWER_SYMBOL) --output $(POWER_DIR)/report.rst
