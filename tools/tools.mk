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
