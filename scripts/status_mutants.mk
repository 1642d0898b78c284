# Status clear mutants: each sticky bit of STATUS cleared by another bit of
# the write, run through every run of tests/cases
#
# The sequencer clears sticky bit i when bit 8+i of a write of STATUS is 1
# (status_clear_bits[i]). Each mutant sends one sticky register's clear to
# another of the five bits (20 mutants). Each must fail at least one run; the
# unchanged design ("none") must pass every run. The carrier map uses the
# project's model of its SRAM, as in the sign-off's bench.

.PHONY: status-mutants

BUILD ?= build

STATUS_DIR       ?= $(BUILD)/status_mutants
STATUS_JOBS      ?= $(THREADS)
STATUS_TIMEOUT_S ?= 300
STATUS_BENCH     := tb/blowhole_dem_tb.sv
STATUS_BENCH_TOP := blowhole_dem_tb
STATUS_FILE      := rtl/dem_sequencer.sv
STATUS_MAP_MODEL := tb/map_sram_model.v
STATUS_MAP_MACRO := RM_IHPSG13_1P_512x16_c2_bm_bist
STATUS_RUNS      := workload sizes scaling band context tags tag_spacing cut_window axil reset_core reset_axil
# sticky registers in the order of their clear bits
STATUS_STICKY    := sat_fft sat_out overflow aborted tag_dropped
STATUS_BITS      := 0 1 2 3 4

ifndef STATUS_ROOT

# Mutant c<i>by<j> clears sticky bit i with bit j of the write
STATUS_MUTANTS := $(foreach i,$(STATUS_BITS),$(foreach j,$(filter-out $(i),$(STATUS_BITS)),c$(i)by$(j)))
status_pair = $(subst by, ,$(patsubst c%,%,$(1)))
status_register = $(word $(words x $(wordlist 1,$(1),$(STATUS_BITS))),$(STATUS_STICKY))

# status_folder: sources, file list and case link of mutant $(1), which
# clears sticky bit $(2) with bit $(3); $(1) = none copies the design unchanged
define status_folder
	mkdir -p $(STATUS_DIR)/$(1)/rtl $(STATUS_DIR)/$(1)/tests
	$(if $(2),sed 's/\(\b$(call status_register,$(2))_sticky & ~status_clear_bits\)\[$(2)\]/\1[$(3)]/' \
		$(STATUS_FILE) > $(STATUS_DIR)/$(1)/$(STATUS_FILE),cp $(STATUS_FILE) $(STATUS_DIR)/$(1)/$(STATUS_FILE))
	test "$$(diff $(STATUS_FILE) $(STATUS_DIR)/$(1)/$(STATUS_FILE) | grep -c '^>' || true)" = "$(if $(2),1,0)" \
		|| { echo "$(1): the change was not made on exactly one line"; exit 1; }
	$(call sim_file_list,$(STATUS_DIR)/$(1)/files.f,$(abspath $(patsubst $(STATUS_FILE),$(STATUS_DIR)/$(1)/$(STATUS_FILE),$(RTL_FILES))),$(abspath $(STATUS_BENCH)))
	sed -i 's|^.*/$(STATUS_MAP_MACRO)\.v$$|$(abspath $(STATUS_MAP_MODEL))|' $(STATUS_DIR)/$(1)/files.f
	grep -qx '$(abspath $(STATUS_MAP_MODEL))' $(STATUS_DIR)/$(1)/files.f
	ln -s $(abspath tests/cases) $(STATUS_DIR)/$(1)/tests/cases
endef

define status_folders
	$(foreach m,$(STATUS_MUTANTS),$(call status_folder,$(m),$(firstword $(call status_pair,$(m))),$(lastword $(call status_pair,$(m))))
	)
endef

# Every run of every folder under one job server; a failed run is the
# expected outcome for a mutant, so the summary judges the logs.
status-mutants: $(RTL_FILES) $(STATUS_BENCH) $(STATUS_MAP_MODEL) $(STATUS_RUNS:%=tests/cases/%.hex) \
		scripts/status_mutants.mk scripts/status_mutants_summary.py
	rm -rf $(STATUS_DIR)
	$(call status_folder,none)
	$(status_folders)
	@echo "status mutants: $(words $(STATUS_MUTANTS)) mutants and the design, $(words $(STATUS_RUNS)) runs each, log in $(STATUS_DIR)/run.log"
	$(MAKE) --no-print-directory -C $(STATUS_DIR) -f $(abspath scripts/status_mutants.mk) -k -j $(STATUS_JOBS) \
		STATUS_ROOT=$(CURDIR) THREADS=1 SIM_TIMEOUT_S=$(STATUS_TIMEOUT_S) \
		STATUS_FOLDERS="none $(STATUS_MUTANTS)" status-runs > $(STATUS_DIR)/run.log 2>&1 || true
	python3 scripts/status_mutants_summary.py --runs $(STATUS_RUNS) --folder $(STATUS_DIR) none $(STATUS_MUTANTS)

else

# The runs, from the mutants' parent folder. The bench reads its case from
# tests/cases under the folder it runs in, so each run enters its folder.
include $(STATUS_ROOT)/tools/tools.mk

.PHONY: status-runs

ifndef STATUS_ONE
status-runs: $(foreach f,$(STATUS_FOLDERS),$(STATUS_RUNS:%=$(f)/logs/%.passed))

%.passed:
	@mkdir -p $(@D)
	cd $(dir $(@D)) && $(MAKE) --no-print-directory -f $(STATUS_ROOT)/scripts/status_mutants.mk \
		STATUS_ROOT=$(STATUS_ROOT) STATUS_ONE=1 THREADS=1 SIM_TIMEOUT_S=$(SIM_TIMEOUT_S) logs/$(notdir $@) \
		> logs/$(basename $(notdir $@)).make 2>&1
else
logs/%.passed:
	$(call bench_run,$(STATUS_BENCH_TOP),files.f,+test=$*,logs/$*.log)
	@touch $@
endif

endif
