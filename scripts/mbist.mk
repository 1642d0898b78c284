# Memory test benches

.PHONY: mbist-test

TOP   ?= blowhole_dem
BUILD ?= build

MBIST_DIR ?= $(BUILD)/mbist

# The block on the kit's SRAM models, one run for each test: no fault and
# the refusals, both resets, then one planted fault or fault pair a run
MBIST_BENCH     := tests/mbist/mbist_tb.sv
MBIST_MONITOR   := tests/mbist/sram_pin_monitor.sv
MBIST_BENCH_TOP := mbist_tb
MBIST_TESTS     ?= clean reset stuck0 stuck1 transition decoder coupling read_bit bridge two_port first registers

# Every register of the design, from the elaborated RTL, watched through a
# test by a generated monitor. A test may change only its own registers,
# the AXI4-Lite port's, and the function's read registers, which its reads
# load. The kit cells hold no register but the clock gates' enable latches.
MBIST_REFERENCE      := $(MBIST_DIR)/reference
MBIST_WATCH_SCRIPT   := tests/mbist/register_watch.py
MBIST_WATCH          := $(MBIST_DIR)/register_watch.sv
MBIST_KIT_CELLS      := sg13g2_and2_1 sg13g2_slgcp_1 RM_IHPSG13_*
MBIST_OWN_REGISTERS  := u_mbist.* u_collar_*.* u_axil.*
MBIST_READ_REGISTERS := u_lane0.bank0_capture_q u_lane0.bank1_capture_q u_lane1.bank0_capture_q \
	u_lane1.bank1_capture_q u_fifo.read_data_q u_pilot_store.read_data u_twiddle.table_data_q u_reindex.map_capture

# The carrier map's own model beside the kit's, under another module name
MAP_MODEL       := tb/map_sram_model.v
MAP_MODEL_NAME  := map_sram_project
MAP_BENCH       := tests/mbist/map_model_tb.sv
MAP_BENCH_TOP   := map_model_tb
MAP_SEED        ?= 1

define mbist_runs
	$(foreach test,$(MBIST_TESTS),$(call sim_run,$(MBIST_BENCH_TOP),$(MBIST_DIR)/files.f,+test=$(test),$(MBIST_DIR)/$(test).log)
	)
endef

mbist-test: $(RTL_FILES) $(MBIST_BENCH) $(MBIST_MONITOR) $(MBIST_WATCH_SCRIPT) $(MAP_MODEL) $(MAP_BENCH)
	$(if $(RTL_FILES),,$(error RTL_FILES is empty: include scripts/mbist.mk from the top Makefile))
	rm -rf $(MBIST_DIR)
	mkdir -p $(MBIST_DIR)
	$(call elaborated_recipe,$(MBIST_REFERENCE))
	python3 $(MBIST_WATCH_SCRIPT) --json $(MBIST_REFERENCE).json --verilog $(MBIST_REFERENCE).v \
		--top $(TOP) --scope $(MBIST_BENCH_TOP).dut \
		--cells $(MBIST_KIT_CELLS) --exempt $(MBIST_OWN_REGISTERS) --read-registers $(MBIST_READ_REGISTERS) \
		--output $(MBIST_WATCH)
	$(call sim_file_list,$(MBIST_DIR)/files.f,$(RTL_FILES),$(MBIST_MONITOR) $(MBIST_WATCH) $(MBIST_BENCH))
	$(mbist_runs)
	$(call sim_file_list,$(MBIST_DIR)/map/files.f,$(MAP_MODEL),$(MAP_BENCH))
	$(call sim_run,$(MAP_BENCH_TOP),$(MBIST_DIR)/map/files.f,-DMAP_MODEL_NAME=$(MAP_MODEL_NAME) +seed=$(MAP_SEED),$(MBIST_DIR)/map_model.log)
