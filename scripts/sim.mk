# Four-state reset simulation and scan shift simulation

.PHONY: reset-sim reset-sim-netlist scan-sim

TOP   ?= blowhole_dem
BUILD ?= build

SIM_DIR  ?= $(BUILD)/sim
SCAN_DIR ?= $(BUILD)/scan

# Reset bench
# hold: both resets low for a few cycles; pulse: rst_n low at a single edge
RESET_BENCH     := tb/reset_x_tb.sv
RESET_BENCH_TOP := reset_x_tb
RESET_MODES     ?= hold pulse

reset-sim: $(RTL_FILES) $(RESET_BENCH)
	$(if $(RTL_FILES),,$(error RTL_FILES is empty: include scripts/sim.mk from the top Makefile))
	$(call reset_sim_recipe,$(RTL_FILES),$(SIM_DIR)/reset_rtl,$(RESET_MODES))

# The same bench on the placed netlist with scan
RESET_NETLIST ?= $(or $(PLACED_NETLIST),$(BUILD)/layout/5_detail.v)

reset-sim-netlist: $(RESET_NETLIST) $(RESET_BENCH)
	$(call reset_sim_recipe,$(RESET_NETLIST),$(SIM_DIR)/reset_netlist,$(RESET_MODES),netlist)

# Scan shift bench
# The netlist and the chain list must come from the same layout stage. The
# routed stages write theirs in the same format.
SCAN_SIM_NETLIST ?= $(or $(PLACED_NETLIST),$(BUILD)/layout/5_detail.v)
SCAN_SIM_CHAINS  ?= $(or $(SCAN_CHAINS),$(BUILD)/layout/scan_chains.txt)
SCAN_BENCH       := $(SCAN_DIR)/scan_shift_tb.sv
SCAN_BENCH_TOP   := scan_shift_tb
SCAN_SEED        ?= 1

scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CHAINS) scripts/gen_scan_bench.py
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	set -o pipefail; python3 scripts/gen_scan_bench.py --chains $(SCAN_SIM_CHAINS) --netlist $(SCAN_SIM_NETLIST) \
		--top $(TOP) --models $(SIM_CELL_LIBS) $(SIM_SRAM_MODELS) --seed $(SCAN_SEED) \
		--output $(SCAN_BENCH) | tee $(SCAN_DIR)/chains.txt
	$(call scan_sim_recipe,$(SCAN_BENCH),$(SCAN_SIM_NETLIST),$(SCAN_DIR))
