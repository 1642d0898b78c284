# Tools, kit views and the tool-specific recipes of the flow

# Programs
SYNTH     ?= gatesyn
ROUTER    ?= laypnr
OPENROAD  ?= openroad
SIMULATOR ?= poppy
EQUIV     ?= eqcheck

# Threads, pinned to a fixed set of cores
THREADS ?= 4
CORES   ?= 0-3
PINNED  := taskset -c $(CORES)

# Kit
PDK_ROOT    ?= /opt/pdk
PDK_DIR     := $(PDK_ROOT)/ihp-sg13g2
STDCELL_DIR := $(PDK_DIR)/libs.ref/sg13g2_stdcell
SRAM_DIR    := $(PDK_DIR)/libs.ref/sg13g2_sram

TECH_LEF    := $(STDCELL_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
STDCELL_GDS := $(STDCELL_DIR)/gds/sg13g2_stdcell.gds

STDCELL_SLOW_LIB := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_TYP_LIB  := $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB := $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
MACRO_LEFS      := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_GDS       := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_TYP_LIBS  := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

SLOW_LIBS := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
TYP_LIBS  := $(STDCELL_TYP_LIB) $(MACRO_TYP_LIBS)
FAST_LIBS := $(STDCELL_FAST_LIB) $(MACRO_FAST_LIBS)

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1)

# Synthesis
SYNTH_EFFORT ?= high
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/synth_counts.py

# synth_recipe: netlist, reports, inner stages and counts in $(SYNTH_DIR)
define synth_recipe
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	$(PINNED) $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(ERROR|Warning|Note: \[(FLOW-04[0-9]|PROOF-001)\])' $(SYNTH_DIR)/synth.log || true
	python3 tools/synth_counts.py --cells $(SYNTH_DIR)/cells.rpt --results $(SYNTH_DIR)/results.rpt \
		--log $(SYNTH_DIR)/synth.log --macros "$(MACROS)" --macro-count $(MACRO_COUNT) \
		--netlist $(SYNTH_DIR)/$(TOP).v -o $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt
endef

# Equivalence
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# Where the reference holds an x (its findings list one), the netlist
# may take any value there, which the checker accepts only with registers
# matched freely instead of one to one.
EQUIV_BUDGET_S ?= 3600
EQUIV_TOOL_FILES := tools/equiv.job tools/strip_ports.py

EQUIV_LIB_FLAGS = $(foreach lib,$(SLOW_LIBS),--lib $(lib))
EQUIV_LIB_LIST  = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))
space := $(subst ,, )
comma := ,

# equiv_recipe: prove netlist $(1) equal to the RTL in folder $(2); with $(3) = scan,
# scan_en is held low and the scan outputs are taken off both designs
define equiv_recipe
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(TOP) $(EQUIV_LIB_FLAGS) $(if $(filter scan,$(3)),--remove-port scan_out) \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
		|| { cat $(2)/ref.log; exit 1; }
	$(if $(filter scan,$(3)),python3 tools/strip_ports.py --top $(TOP) --port scan_out $(1) $(2)/in/net.v,cp $(1) $(2)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	golden_x=free; registers=paired; \
	if grep -qE '^(x|undriven|full_case|parallel_case|z) ' $(2)/in/findings.txt; then golden_x=dont_care; registers=free; fi; \
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@REGISTERS@|$$registers|" \
		-e 's|@CONSTANTS@|$(if $(filter scan,$(3)),constants: {scan_en: 0})|' \
		-e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/equiv.job > $(2)/job.yaml
	cd $$(realpath $(2)); status=0; \
	$(PINNED) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -E 'Verdict' run.log || tail -n 20 run.log; exit $$status
endef

# ---------------------------------------------------------------------------
# Elaborated design for the memory test's register list (scripts/mbist.mk)

# elaborated_recipe: the RTL as one flat module in $(1).json and $(1).v, with
# the kit's cells and the SRAMs as boxes. This is the equivalence check's
# reference, which leaves out registers that nothing reads, as synthesis does.
define elaborated_recipe
	$(PINNED) $(SYNTH) ref --top $(TOP) $(EQUIV_LIB_FLAGS) --json $(1).json -o $(1).v $(RTL_FILES) \
		> $(1).log 2>&1 || { cat $(1).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Simulation of the project's own benches (scripts/sim.mk)

# The simulator starts every net and variable at X and exits 1 on $error or
# $fatal. The kit's cell models have zero-delay specify blocks, which are
# switched off for netlists. The SRAM models run in their functional form.
SIM_TIMEOUT_S ?= 900
SIM_CELL_LIBS := $(STDCELL_DIR)/verilog/sg13g2_stdcell.v $(STDCELL_DIR)/verilog/sg13g2_udp.v
SIM_SRAM_MODELS = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# sim_file_list: file list $(1) for the design sources $(2) and bench $(3);
# with $(4) = netlist, the cells' specify blocks are left out
define sim_file_list
	@mkdir -p $(dir $(1))
	@for file in $(2) $(3) $(SIM_SRAM_MODELS) $(SIM_CELL_LIBS); do \
		test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; \
	done
	@{ echo '--timescale 1ns/1ps'; echo '-DFUNCTIONAL'; \
	  $(if $(filter netlist,$(4)),echo '-nospecify';) \
	  printf '%s\n' $(2) $(SIM_SRAM_MODELS) $(3); \
	  printf -- '-v %s\n' $(SIM_CELL_LIBS); } > $(1)
endef

# sim_run: run bench top $(1) from file list $(2) with plusargs $(3), log $(4).
# It passes only on exit 0 with a summary line of at least one pass and
# none failed.
define sim_run
	@echo "$(SIMULATOR): $(1) $(3) > $(4)"
	@status=0; \
	timeout $(SIM_TIMEOUT_S) $(PINNED) $(SIMULATOR) sim -f $(2) --top $(1) --threads $(THREADS) $(3) \
		> $(4) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|reset|[0-9]+ passed, [0-9]+ failed$$)' $(4) || true; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(4) | tail -n 1 || true); \
	if [ $$status -ne 0 ] || ! echo "$$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
		tail -n 5 $(4); echo "$(4): failed (exit $$status)"; exit 1; \
	fi
endef

# bench_run: run the tops $(1) together from file list $(2) with plusargs $(3),
# log $(4). It passes only on exit 0 with a BENCH PASS line and no BENCH FAIL.
define bench_run
	@echo "$(SIMULATOR): $(1) $(3) > $(4)"
	@status=0; \
	timeout $(SIM_TIMEOUT_S) $(PINNED) $(SIMULATOR) sim -f $(2) $(foreach top,$(1),--top $(top)) --threads $(THREADS) $(3) \
		> $(4) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(4) || grep -q 'BENCH FAIL' $(4); then \
		tail -n 5 $(4); echo "$(4): failed (exit $$status)"; exit 1; \
	fi
endef

# reset_sim_recipe: four-state reset bench on design sources $(1) in folder $(2),
# one run for each reset in $(3); $(4) = netlist for a netlist
define reset_sim_recipe
	rm -rf $(2)
	$(call sim_file_list,$(2)/files.f,$(1),$(RESET_BENCH),$(4))
	$(foreach mode,$(3),$(call sim_run,$(RESET_BENCH_TOP),$(2)/files.f,+reset=$(mode),$(2)/$(mode).log)
	)
endef

# scan_sim_recipe: scan shift bench $(1), written for netlist $(2), in folder $(3)
define scan_sim_recipe
	$(call sim_file_list,$(3)/files.f,$(2),$(1),netlist)
	$(call sim_run,$(SCAN_BENCH_TOP),$(3)/files.f,,$(3)/scan.log)
endef

# ---------------------------------------------------------------------------
# Router options beyond OpenROAD's, which the layout scripts in flow/ source
ROUTER_HOOKS := tools/router_hooks.tcl
