# Loader sweep: early tags at every window length, windows cut short near
# their end, every FFT size, both INTERP_TAPS builds

.PHONY: loader-sweep

BUILD ?= build

SWEEP_DIR       ?= $(BUILD)/loader_sweep
SWEEP_TAPS      ?= 2 4
SWEEP_JOBS      ?= $(THREADS)
SWEEP_TIMEOUT_S ?= 300
SWEEP_BENCH     := tb/blowhole_dem_tb.sv
SWEEP_BENCH_TOP := blowhole_dem_tb
SWEEP_TOP_FILE  := rtl/blowhole_dem.sv
SWEEP_LIST      := tests/cases/loader_sweep.txt

# The target, from the top Makefile
ifndef SWEEP_ROOT

# The bench sets no parameter, so the build with more taps reads a copy of the
# top module whose default is changed. Every path is absolute, because each
# build runs in its own folder: the bench reads tests/cases/NAME.hex from there.
sweep_top = $(if $(filter-out 2,$(1)),$(SWEEP_DIR)/taps$(1)/$(SWEEP_TOP_FILE),$(SWEEP_TOP_FILE))
sweep_sources = $(abspath $(patsubst $(SWEEP_TOP_FILE),$(call sweep_top,$(1)),$(RTL_FILES)))

define sweep_top_copy
	mkdir -p $(dir $(call sweep_top,$(1)))
	sed 's/parameter int INTERP_TAPS = 2$$/parameter int INTERP_TAPS = $(1)/' $(SWEEP_TOP_FILE) > $(call sweep_top,$(1))
	grep -q 'parameter int INTERP_TAPS = $(1)$$' $(call sweep_top,$(1))
endef

define sweep_build
	$(if $(filter-out 2,$(1)),$(call sweep_top_copy,$(1)))
	$(call sim_file_list,$(SWEEP_DIR)/taps$(1)/files.f,$(call sweep_sources,$(1)),$(abspath $(SWEEP_BENCH)))
	@echo "loader sweep: INTERP_TAPS $(1), $$(wc -l < $(SWEEP_DIR)/taps$(1)/$(SWEEP_LIST)) images, log in $(SWEEP_DIR)/taps$(1)/run.log"
	$(MAKE) --no-print-directory -C $(SWEEP_DIR)/taps$(1) -f $(abspath scripts/loader_sweep.mk) -k -j $(SWEEP_JOBS) \
		SWEEP_ROOT=$(CURDIR) THREADS=1 SIM_TIMEOUT_S=$(SWEEP_TIMEOUT_S) sweep-images > $(SWEEP_DIR)/taps$(1)/run.log 2>&1 || true
endef

define sweep_builds
	$(foreach taps,$(SWEEP_TAPS),$(call sweep_build,$(taps))
	)
endef

# Images are written to the build folder, never to tests/cases. The summary
# fails on an image that is missing, failed, crashed or timed out.
loader-sweep: $(RTL_FILES) $(SWEEP_BENCH) tests/gen_cases.py model/dem_model.py scripts/loader_sweep_summary.py
	rm -rf $(SWEEP_DIR)
	pids=""; \
	for taps in $(SWEEP_TAPS); do \
		mkdir -p $(SWEEP_DIR)/taps$$taps; \
		$(PINNED) python3 tests/gen_cases.py --taps $$taps --loader-sweep $(SWEEP_DIR)/taps$$taps/tests/cases \
			> $(SWEEP_DIR)/taps$$taps/generate.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { cat $(SWEEP_DIR)/taps*/generate.log; exit 1; }; done
	$(sweep_builds)
	python3 scripts/loader_sweep_summary.py $(foreach taps,$(SWEEP_TAPS),$(SWEEP_DIR)/taps$(taps))

else

# One build's images, run in its own folder
include $(SWEEP_ROOT)/tools/tools.mk

SWEEP_IMAGES := $(shell awk '{ print $$1 }' $(SWEEP_LIST))

.PHONY: sweep-images

sweep-images: $(SWEEP_IMAGES:%=logs/%.passed)

logs/%.passed:
	@mkdir -p logs
	$(call bench_run,$(SWEEP_BENCH_TOP),files.f,+test=$*,logs/$*.log)
	@touch $@

endif
