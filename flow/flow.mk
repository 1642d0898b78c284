# Layout stages from the synthesized netlist to the GDS and the hand-off views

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
LAYOUT_TYP_LIB     := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS     := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
LAYOUT_EXTRACTION_RULES := $(LAYOUT_PLATFORM)/IHP_rcx_patterns.rules
LAYOUT_VIEWS := $(LAYOUT_TECH_LEF) $(LAYOUT_STDCELL_LEF) $(MACRO_LEFS) \
                $(LAYOUT_SLOW_LIB) $(LAYOUT_FAST_LIB) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS)
LAYOUT_COMMON := flow/setup.tcl $(ROUTER_HOOKS) $(LAYOUT_SDC) $(SHIFT_SDC) $(SIGNOFF_DIR)/sdc.tcl $(LAYOUT_VIEWS)

FLOORPLAN_DB    := $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB         := $(LAYOUT_DIR)/2_scan.odb
PDN_DB          := $(LAYOUT_DIR)/3_pdn.odb
GLOBAL_DB       := $(LAYOUT_DIR)/4_global.odb
DETAIL_DB       := $(LAYOUT_DIR)/5_detail.odb
CTS_DB          := $(LAYOUT_DIR)/6_cts.odb
GROUTE_DB       := $(LAYOUT_DIR)/7_groute.odb
ROUTE_DB        := $(LAYOUT_DIR)/7_route.odb
ROUTED_DEF      := $(LAYOUT_DIR)/7_route.def
ROUTED_NETLIST  := $(LAYOUT_DIR)/7_route.v
ECO_DB          := $(LAYOUT_DIR)/8_eco.odb
ECO_DEF         := $(LAYOUT_DIR)/8_eco.def
FILL_DB         := $(LAYOUT_DIR)/9_fill.odb
FINAL_DEF       := $(LAYOUT_DIR)/9_fill.def
FINAL_NETLIST   := $(LAYOUT_DIR)/8_eco.v
SCAN_CHAINS     := $(LAYOUT_DIR)/scan_chains.txt
FLOORPLAN_CHECK := $(LAYOUT_DIR)/reports/check_floorplan.txt

# What the top level takes from this file
FLOW_CI_TARGETS := $(DETAIL_DB) $(FLOORPLAN_CHECK)
PLACED_DEF      := $(LAYOUT_DIR)/5_detail.def
PLACED_NETLIST  := $(LAYOUT_DIR)/5_detail.v
HANDOFF_NETLIST := $(FINAL_NETLIST)
FLOW_CLEAN      := $(LAYOUT_DIR) $(STAMPS)/layout-*.sha256

.PHONY: floorplan scan pdn place cts route eco gds check-floorplan layout-picture

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(DETAIL_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
check-floorplan: $(FLOORPLAN_CHECK)
layout-picture: $(LAYOUT_DIR)/place.png

# Settings by stage
# Each stage's stamp takes the settings (not the comments) of the sections of
# flow/settings.tcl that it reads, so a change of placement settings does not
# redo the floorplan.
settings_sections = $(shell awk '/^\# ($(1))$$/ { keep = 1; next } /^\# (Kit|Floorplan|Pins|Power grid|Scan|Placement|Clock tree|Routing|ECO|Fill)$$/ { keep = 0 } keep && !/^\#/' flow/settings.tcl)
layout-floorplan_SETTINGS = $(call settings_sections,Kit|Floorplan|Pins|Scan)
layout-scan_SETTINGS      = $(call settings_sections,Kit|Scan)
layout-pdn_SETTINGS       = $(call settings_sections,Kit|Power grid)
layout-global_SETTINGS    = $(call settings_sections,Kit|Scan|Placement)
layout-detail_SETTINGS    = $(call settings_sections,Kit|Placement)
layout-cts_SETTINGS       = $(call settings_sections,Kit|Clock tree)
layout-groute_SETTINGS    = $(call settings_sections,Kit|Placement|Clock tree|Routing)
layout-route_SETTINGS     = $(call settings_sections,Kit|Clock tree|Routing)
layout-eco_SETTINGS       = $(call settings_sections,Kit|Clock tree|Routing|ECO)

# The router runs eight threads on cores of its own, clear of the four that
# the other recipes take.
LAYOUT_THREADS ?= 8
LAYOUT_CORES   ?= 4-11
LAYOUT_PINNED  := taskset -c $(LAYOUT_CORES)

# run_stage: stage $(1) from input $(2) with script $(3)
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@DESIGN_TOP=$(TOP) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=$(1) LAYOUT_INPUT=$(2) \
	SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	EXTRACTION_RULES=$(LAYOUT_EXTRACTION_RULES) ROUTER_HOOKS=$(ROUTER_HOOKS) \
	TECH_LEF=$(LAYOUT_TECH_LEF) STDCELL_LEF=$(LAYOUT_STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	STDCELL_SLOW_LIB=$(LAYOUT_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	STDCELL_FAST_LIB=$(LAYOUT_FAST_LIB) MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" \
	STDCELL_TYP_LIB=$(STAGE_TYP_LIB) MACRO_TYP_LIBS="$(STAGE_MACRO_TYP_LIBS)" \
	$(LAYOUT_PINNED) $(ROUTER) -exit flow/$(3) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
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
$(PDN_DB) $(LAYOUT_DIR)/3_pdn.def &: $(STAMPS)/layout-pdn.sha256
	$(call run_stage,3_pdn,$(SCAN_DB),pdn.tcl)

# Global placement, scan chains and the scan enable tree
$(STAMPS)/layout-global.sha256: $(PDN_DB) $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl
$(GLOBAL_DB) $(SCAN_CHAINS) &: $(STAMPS)/layout-global.sha256
	$(call run_stage,4_global,$(PDN_DB),place.tcl)

# Repair, legalization and timing
$(STAMPS)/layout-detail.sha256: $(GLOBAL_DB) $(LAYOUT_COMMON) flow/place.tcl
$(DETAIL_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/layout-detail.sha256
	$(call run_stage,5_detail,$(GLOBAL_DB),place.tcl)

# Clock trees, their balance and timing repair
$(STAMPS)/layout-cts.sha256: $(DETAIL_DB) $(LAYOUT_COMMON) flow/cts.tcl flow/report_clocks.tcl flow/clock_balance.tcl flow/sram_clock_schedule.tcl
$(CTS_DB) $(LAYOUT_DIR)/6_cts.def &: $(STAMPS)/layout-cts.sha256
	$(call run_stage,6_cts,$(DETAIL_DB),cts.tcl)

# Global route, repair on its wires, antenna diodes
$(STAMPS)/layout-groute.sha256: $(CTS_DB) $(LAYOUT_COMMON) $(LAYOUT_EXTRACTION_RULES) flow/route.tcl flow/report_clocks.tcl flow/clock_balance.tcl flow/sram_clock_schedule.tcl
$(GROUTE_DB) $(LAYOUT_DIR)/7_groute.def &: $(STAMPS)/layout-groute.sha256
	$(call run_stage,7_groute,$(CTS_DB),route.tcl)

# Detailed route, fill, final database and netlist, extracted timing
$(STAMPS)/layout-route.sha256: $(GROUTE_DB) $(LAYOUT_COMMON) $(LAYOUT_EXTRACTION_RULES) flow/route.tcl flow/report_clocks.tcl flow/clock_balance.tcl flow/sram_clock_schedule.tcl
$(ROUTE_DB) $(ROUTED_DEF) $(ROUTED_NETLIST) $(LAYOUT_DIR)/7_route_slow.spef $(LAYOUT_DIR)/7_route_fast.spef &: $(STAMPS)/layout-route.sha256
	$(call run_stage,7_route,$(GROUTE_DB),route.tcl)

# ECO: last repair on the extracted wires, at the typical corner as well
$(STAMPS)/layout-eco.sha256: $(ROUTE_DB) $(LAYOUT_COMMON) $(LAYOUT_TYP_LIB) $(MACRO_TYP_LIBS) $(LAYOUT_EXTRACTION_RULES) flow/eco.tcl flow/report_clocks.tcl flow/clock_balance.tcl flow/sram_clock_schedule.tcl
ECO_OUTPUTS := $(ECO_DB) $(ECO_DEF) $(FINAL_NETLIST) $(LAYOUT_DIR)/8_eco_power.v $(LAYOUT_DIR)/8_eco_slow.spef $(LAYOUT_DIR)/8_eco_fast.spef
$(ECO_OUTPUTS): STAGE_TYP_LIB := $(LAYOUT_TYP_LIB)
$(ECO_OUTPUTS): STAGE_MACRO_TYP_LIBS := $(MACRO_TYP_LIBS)
$(ECO_OUTPUTS) &: $(STAMPS)/layout-eco.sha256
	$(call run_stage,8_eco,$(ROUTE_DB),eco.tcl)

# Paths between the clocks, near misses of hold and the room at the BIST
# pins on the ECO stage's database, and the flow's hold at each endpoint
# against the sign-off's once the sign-off has run
CROSSING_DIR := $(LAYOUT_DIR)/reports/crossings
SIGNOFF_OUT  ?= $(BUILD)/signoff-full
.PHONY: crossing-report hold-difference
crossing-report: $(CROSSING_DIR)/crossings.rpt
hold-difference: $(CROSSING_DIR)/hold_difference.rpt

$(CROSSING_DIR)/crossings.rpt: STAGE_TYP_LIB := $(LAYOUT_TYP_LIB)
$(CROSSING_DIR)/crossings.rpt: STAGE_MACRO_TYP_LIBS := $(MACRO_TYP_LIBS)
$(CROSSING_DIR)/crossings.rpt: $(ECO_OUTPUTS) $(LAYOUT_COMMON) flow/report_crossings.tcl
	$(call run_stage,crossings,$(ECO_DB),report_crossings.tcl)

# The sign-off's endpoints under 0.45 ns are compared: from release 1.7 the
# slow corner has none under 0.30 ns, and the flow's table holds endpoints
# under 0.5 ns, so the limit stays below that by more than the flow reads
# above the sign-off.
HOLD_COMPARE_LIMIT ?= 0.45
$(CROSSING_DIR)/hold_difference.rpt: $(CROSSING_DIR)/crossings.rpt scripts/compare_hold.py $(SIGNOFF_OUT)/report.json
	python3 scripts/compare_hold.py --flow $(CROSSING_DIR)/endpoint_hold.csv --crossings $(CROSSING_DIR)/crossings.csv \
		--signoff $(SIGNOFF_OUT)/timing --limit $(HOLD_COMPARE_LIMIT) --output $@

# SRAM ports: timing at each port's input pins, its read paths, its clock
# and the delay cells on its pins, on the ECO stage's database
SRAM_PORT_DIR := $(LAYOUT_DIR)/reports/sram_ports
.PHONY: sram-port-report
sram-port-report: $(SRAM_PORT_DIR)/pins.csv

$(SRAM_PORT_DIR)/pins.csv: STAGE_TYP_LIB := $(LAYOUT_TYP_LIB)
$(SRAM_PORT_DIR)/pins.csv: STAGE_MACRO_TYP_LIBS := $(MACRO_TYP_LIBS)
$(SRAM_PORT_DIR)/pins.csv: $(ECO_OUTPUTS) $(LAYOUT_COMMON) flow/report_sram_ports.tcl flow/report_clocks.tcl
	$(call run_stage,sram_ports,$(ECO_DB),report_sram_ports.tcl)

# SRAM clock schedule: derived again from the measurement that it was made
# from (R54), and compared with the committed schedule
SRAM_OFFSET_DATA := runs/r54
.PHONY: sram-offsets
sram-offsets: $(BUILD)/sram_offsets/sram_clock_schedule.tcl

$(BUILD)/sram_offsets/sram_clock_schedule.tcl: scripts/derive_sram_offsets.py $(wildcard $(SRAM_OFFSET_DATA)/*.csv) flow/sram_clock_schedule.tcl
	@mkdir -p $(@D)
	python3 scripts/derive_sram_offsets.py $(SRAM_OFFSET_DATA) --tcl $@.next --report $(@D)/derivation.txt > /dev/null
	diff -u flow/sram_clock_schedule.tcl $@.next || { echo "sram-offsets: flow/sram_clock_schedule.tcl is not what $(SRAM_OFFSET_DATA) gives"; exit 1; }
	mv $@.next $@

# GDS
# KLayout merges the routed DEF with the cells' and the SRAMs' GDS. It reads
# the platform's technology and layer map from run-time copies, and writes
# no dates, so that the checksum of the GDS names the layout.
FINAL_GDS       := $(LAYOUT_DIR)/final.gds
LAYOUT_KIT_DIR  := $(LAYOUT_DIR)/kit
LAYOUT_LYT      := $(LAYOUT_KIT_DIR)/sg13g2.lyt
LAYOUT_CELL_GDS := $(LAYOUT_PLATFORM)/gds/sg13g2_stdcell.gds
KLAYOUT         ?= klayout

$(LAYOUT_LYT): $(LAYOUT_PLATFORM)/sg13g2.lyt $(LAYOUT_PLATFORM)/sg13g2.map $(LAYOUT_PLATFORM)/sg13g2.lyp
	mkdir -p $(@D)
	cp $^ $(@D)/

$(FINAL_GDS): $(FINAL_DEF) $(LAYOUT_LYT) flow/gds.py flow/check_gds_dates.py $(LAYOUT_CELL_GDS) $(MACRO_GDS)
	$(LAYOUT_PINNED) $(KLAYOUT) -zz -r flow/gds.py -rd top=$(TOP) -rd def_file=$(FINAL_DEF) -rd lyt_file=$(LAYOUT_LYT) \
		-rd lef_files="$(LAYOUT_TECH_LEF) $(LAYOUT_STDCELL_LEF) $(MACRO_LEFS)" \
		-rd gds_files="$(LAYOUT_CELL_GDS) $(MACRO_GDS)" -rd out_file=$@.next > $(LAYOUT_DIR)/logs/8_gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/8_gds.log; exit 1; }
	python3 flow/check_gds_dates.py $@.next
	mv $@.next $@
	tail -n 1 $(LAYOUT_DIR)/logs/8_gds.log

# Picture of the routed block: cells, SRAMs and the clock trees' wires
$(LAYOUT_DIR)/final.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=900 PICTURE_CONTENT=clock \
	TECH_LEF=$(LAYOUT_TECH_LEF) STDCELL_LEF=$(LAYOUT_STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	$(LAYOUT_PINNED) $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/final_picture.log; exit 1; }

gds: $(FINAL_GDS) $(LAYOUT_DIR)/final.png

# Hand-off views
# One corner to a session, and the timing models from constraints without
# the driving cell, whose delay would otherwise count into every arc.
VIEWS_DIR  := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
HANDOFF_VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
	$(foreach corner,slow fast,$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_shift_$(corner).lib \
		$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,func shift,$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/$(TOP)_clones.csv \
	$(VIEWS_DIR)/$(TOP)_power.v $(VIEWS_DIR)/$(TOP)_scan_chains.txt \
	$(VIEWS_DIR)/abstract_check.txt
FLOW_CLEAN += $(VIEWS_DIR)

view_libs_slow = $(LAYOUT_SLOW_LIB) $(MACRO_SLOW_LIBS)
view_libs_fast = $(LAYOUT_FAST_LIB) $(MACRO_FAST_LIBS)

# run_view: view $(1) to $(2) at corner $(3) with constraints $(4), and
# the project's header for a view of kind $(5)
define run_view
	@mkdir -p $(VIEWS_WORK)
	DESIGN_TOP=$(TOP) THREADS=$(LAYOUT_THREADS) VIEW_KIND=$(1) VIEW_OUTPUT=$(2).next VIEW_CORNER=$(3) \
	VIEW_LIBRARY=$(basename $(notdir $(2))) \
	VIEW_LIBS="$(view_libs_$(3))" VIEW_INPUT=$(FILL_DB) VIEW_SDC=$(4) VIEW_SPEF=$(LAYOUT_DIR)/9_fill_$(3).spef \
	VIEW_MODEL_COPY=$(VIEWS_WORK)/$(notdir $(2)).model VIEW_TREE_REPORT=$(VIEWS_WORK)/$(notdir $(2)).tree.txt \
	$(LAYOUT_PINNED) $(ROUTER) -exit flow/views.tcl > $(VIEWS_WORK)/$(notdir $(2)).log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/$(notdir $(2)).log; exit 1; }
	$(if $(5),python3 flow/view_header.py --kind $(5) --source "the routed block at the $(3) corner with $(notdir $(4))" $(2).next)
	mv $(2).next $(2)
endef

VIEW_DEPS := $(FILL_DB) $(LAYOUT_DIR)/9_fill_slow.spef $(LAYOUT_DIR)/9_fill_fast.spef flow/views.tcl flow/settings.tcl flow/view_header.py \
	flow/report_clocks.tcl

$(VIEWS_WORK)/func_no_driver.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_WORK)/shift_no_driver.sdc: $(SHIFT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_DEPS) $(VIEWS_WORK)/func_no_driver.sdc
	$(call run_view,liberty,$@,$*,$(VIEWS_WORK)/func_no_driver.sdc,liberty)

# Shift mode has models of its own, with scan_en held high
$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEW_DEPS) $(VIEWS_WORK)/shift_no_driver.sdc
	$(call run_view,liberty,$@,$*,$(VIEWS_WORK)/shift_no_driver.sdc,liberty)

$(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEW_DEPS) $(FUNC_SDC)
	$(call run_view,sdc,$@,slow,$(FUNC_SDC),sdc)

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEW_DEPS) $(SHIFT_SDC)
	$(call run_view,sdc,$@,slow,$(SHIFT_SDC),sdc)

# The router's abstract blocks all of its bounding box outside the die, so
# its obstructions are clipped to the L, which goes on OVERLAP. The signal
# layers and their vias are blocked over the whole L. TopMetal1 belongs to
# the block's grid: it is blocked everywhere but around the supply straps,
# which are pins and keep TopMetal1's minimum spacing (1.64 um) clear, so
# that the chip level can drop its vias onto them from TopMetal2.
ABSTRACT_COVER   := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1
ABSTRACT_BETWEEN := TopMetal1:1.64
$(VIEWS_WORK)/$(TOP)_unclipped.lef: $(VIEW_DEPS)
	$(call run_view,lef,$@,slow,)

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/$(TOP)_unclipped.lef $(FINAL_DEF) flow/clip_abstract.py flow/check_abstract.py flow/view_header.py
	python3 flow/clip_abstract.py --lef $< --def $(FINAL_DEF) --top $(TOP) --output $@.next \
		--cover $(ABSTRACT_COVER) --between $(ABSTRACT_BETWEEN)
	python3 flow/view_header.py --kind lef --source "the routed block" $@.next
	mv $@.next $@

# The notch belongs to the front end, so the abstract must leave it free
$(VIEWS_DIR)/abstract_check.txt: $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) flow/check_abstract.py
	python3 flow/check_abstract.py --lef $< --def $(FINAL_DEF) --top $(TOP) > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	cat $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_power.v: $(LAYOUT_DIR)/8_eco_power.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_scan_chains.txt: $(SCAN_CHAINS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/9_fill_%.spef
	mkdir -p $(@D)
	cp $< $@

# The views' clock tree paths against the integration notes' table
VIEW_CLOCK_LIBS := $(foreach view,slow fast shift_slow shift_fast,$(VIEWS_DIR)/$(TOP)_$(view).lib)
.PHONY: check-view-clocks
check-view-clocks: $(VIEWS_DIR)/view_clocks.txt

$(VIEWS_DIR)/view_clocks.txt: $(VIEW_CLOCK_LIBS) doc/integration.rst scripts/check_view_clocks.py
	python3 scripts/check_view_clocks.py --notes doc/integration.rst --output $@.next $(VIEW_CLOCK_LIBS)
	mv $@.next $@

# Committed views
# The views that chip integration reads and that are small enough to keep
# in the repository are copied to views/ from a signed-off build, and the
# sign-off compares each with the one that the run just built. The GDS,
# the netlist and the SPEF stay build products.
COMMITTED_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib \
	$(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_clones.csv \
	$(TOP)_scan_chains.txt

.PHONY: update-views
update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p views
	cp $^ views/

# Clone record of the routed netlist
$(VIEWS_DIR)/$(TOP)_clones.csv: $(FINAL_DEF) $(SYNTH_NETLIST) scripts/write_clone_record.py
	$(MAKE) --no-print-directory clone-record CHECK_DESIGN=$(FINAL_DEF) CLONE_RECORD=$@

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

# Whole sign-off
# Everything from the synthesized netlist to the GDS and the views, then the
# sign-off command on the routed block and the project's own checks on the
# same layout. Every step runs, and the target fails at the end if any of
# them failed. The sign-off command has a line of its own, so that make -n
# prints it instead of running it.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS := check-floorplan check-stages check-fanout check-latency clone-record check-supply-config fill-timing equiv-handoff \
	crossing-report check-view-clocks \
	$(if $(wildcard scripts/sim.mk),reset-sim reset-sim-netlist scan-sim)

.PHONY: signoff
signoff: $(HANDOFF_VIEWS) $(FINAL_GDS) $(LAYOUT_DIR)/final.png
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) && echo passed > $(BUILD)/signoff-status \
		|| echo "sign-off" > $(BUILD)/signoff-status
	@failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DESIGN=$(FINAL_DEF) \
			SCAN_SIM_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) || failed="$$failed $$check"; \
	done; \
	grep -qx passed $(BUILD)/signoff-status || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The kit's extra DRC rules on the routed block, in a folder of their own.
# A release run of over 10,000 cells leaves them out; this target runs them
# once on a release layout. It takes over an hour.
DRC_EXTRA_OUT ?= $(BUILD)/drc-extra-rules

.PHONY: drc-extra-rules
drc-extra-rules: $(FINAL_GDS)
	@mkdir -p $(DRC_EXTRA_OUT)
	signoff run signoff/$(TOP)_extra_rules.toml -j $(SIGNOFF_JOBS) --only drc --out $(DRC_EXTRA_OUT)

# Metal fill run

# Metal fill: the block that sign-off reads, with its timing and density
include flow/fill.mk
