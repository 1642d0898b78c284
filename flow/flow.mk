# Layout stages from the synthesized netlist through placement

FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(FUNC_SDC)

# Kit views
# The sign-off reads the flow platform's technology LEF, cell LEF and cell
# Liberty, which differ from the kit's own copies in a few rules and
# revisions, so the layout is made and timed with the same files.
LAYOUT_PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_TECH_LEF    := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef
LAYOUT_STDCELL_LEF := $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef
LAYOUT_SLOW_LIB    := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYOUT_FAST_LIB    := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LAYOUT_VIEWS := $(LAYOUT_TECH_LEF) $(LAYOUT_STDCELL_LEF) $(MACRO_LEFS) \
                $(LAYOUT_SLOW_LIB) $(LAYOUT_FAST_LIB) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS)
LAYOUT_COMMON := flow/setup.tcl $(LAYOUT_SDC) $(SIGNOFF_DIR)/sdc.tcl $(LAYOUT_VIEWS)

FLOORPLAN_DB := $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB      := $(LAYOUT_DIR)/2_scan.odb
PDN_DB       := $(LAYOUT_DIR)/3_pdn.odb
GLOBAL_DB    := $(LAYOUT_DIR)/4_global.odb
DETAIL_DB    := $(LAYOUT_DIR)/5_detail.odb
SCAN_CHAINS  := $(LAYOUT_DIR)/scan_chains.txt
FLOORPLAN_CHECK := $(LAYOUT_DIR)/reports/check_floorplan.txt

# What the top level takes from this file
FLOW_CI_TARGETS := $(DETAIL_DB) $(FLOORPLAN_CHECK)
PLACED_DEF      := $(LAYOUT_DIR)/5_detail.def
PLACED_NETLIST  := $(LAYOUT_DIR)/5_detail.v
FLOW_CLEAN      := $(LAYOUT_DIR) $(STAMPS)/layout-*.sha256

.PHONY: floorplan scan pdn place check-floorplan layout-picture

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(DETAIL_DB)
check-floorplan: $(FLOORPLAN_CHECK)
layout-picture: $(LAYOUT_DIR)/place.png

# Settings by stage
# Each stage's stamp takes the settings (not the comments) of the sections of
# flow/settings.tcl that it reads, so a change of placement settings does not
# redo the floorplan.
settings_sections = $(shell awk '/^\# ($(1))$$/ { keep = 1; next } /^\# (Kit|Floorplan|Pins|Power grid|Scan|Placement)$$/ { keep = 0 } keep && !/^\#/' flow/settings.tcl)
layout-floorplan_SETTINGS = $(call settings_sections,Kit|Floorplan|Pins|Scan)
layout-scan_SETTINGS      = $(call settings_sections,Kit|Scan)
layout-pdn_SETTINGS       = $(call settings_sections,Kit|Power grid)
layout-global_SETTINGS    = $(call settings_sections,Kit|Scan|Placement)
layout-detail_SETTINGS    = $(call settings_sections,Kit|Placement)

# run_stage: stage $(1) from input $(2) with script $(3)
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@DESIGN_TOP=$(TOP) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=$(1) LAYOUT_INPUT=$(2) \
	SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	TECH_LEF=$(LAYOUT_TECH_LEF) STDCELL_LEF=$(LAYOUT_STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	STDCELL_SLOW_LIB=$(LAYOUT_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	STDCELL_FAST_LIB=$(LAYOUT_FAST_LIB) MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" \
	$(PINNED) $(ROUTER) -exit flow/$(3) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }
endef

# Floorplan: outline, rows, tracks, SRAMs, pins
$(STAMPS)/layout-floorplan.sha256: $(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl
$(FLOORPLAN_DB): $(STAMPS)/layout-floorplan.sha256
	$(call run_stage,1_floorplan,$(LAYOUT_NETLIST),floorplan.tcl)

# Scan flops, before the grid
$(STAMPS)/layout-scan.sha256: $(FLOORPLAN_DB) $(LAYOUT_COMMON) flow/scan.tcl
$(SCAN_DB) $(LAYOUT_DIR)/2_scan.def &: $(STAMPS)/layout-scan.sha256
	$(call run_stage,2_scan,$(FLOORPLAN_DB),scan.tcl)

# Power grid
$(STAMPS)/layout-pdn.sha256: $(SCAN_DB) $(LAYOUT_COMMON) flow/pdn.tcl
$(PDN_DB): $(STAMPS)/layout-pdn.sha256
	$(call run_stage,3_pdn,$(SCAN_DB),pdn.tcl)

# Global placement, scan chains and the scan enable tree
$(STAMPS)/layout-global.sha256: $(PDN_DB) $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl
$(GLOBAL_DB) $(SCAN_CHAINS) &: $(STAMPS)/layout-global.sha256
	$(call run_stage,4_global,$(PDN_DB),place.tcl)

# Repair, legalization and timing
$(STAMPS)/layout-detail.sha256: $(GLOBAL_DB) $(LAYOUT_COMMON) flow/place.tcl
$(DETAIL_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/layout-detail.sha256
	$(call run_stage,5_detail,$(GLOBAL_DB),place.tcl)

# Floorplan and scan targets, held against the placed DEF
$(FLOORPLAN_CHECK): $(PLACED_DEF) $(SCAN_CHAINS) $(LAYOUT_DIR)/2_scan.def scripts/check_floorplan.py flow/settings.tcl
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --start-def $(LAYOUT_DIR)/2_scan.def \
		--chains $(SCAN_CHAINS) --settings flow/settings.tcl \
		--lef $(LAYOUT_TECH_LEF) --lef $(LAYOUT_STDCELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		> $@.next || { cat $@.next; rm -f $@.next; exit 1; }
	mv $@.next $@
	cat $@

# Layout pictures: the placement and an estimate of its congestion
$(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/place_congestion.png &: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	TECH_LEF=$(LAYOUT_TECH_LEF) STDCELL_LEF=$(LAYOUT_STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	$(PINNED) $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
