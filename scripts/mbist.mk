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
MBIST_TESTS     ?= clean reset stuck0 stuck1 transition decoder coupling read_bit bridge two_port first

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

mbist-test: $(RTL_FILES) $(MBIST_BENCH) $(MBIST_MONITOR) $(MAP_MODEL) $(MAP_BENCH)
	$(if $(RTL_FILES),,$(error RTL_FILES is empty: include scripts/mbist.mk from the top Makefile))
	rm -rf $(MBIST_DIR)
	$(call sim_file_list,$(MBIST_DIR)/files.f,$(RTL_FILES),$(MBIST_MONITOR) $(MBIST_BENCH))
	$(mbist_runs)
	$(call sim_file_list,$(MBIST_DIR)/map/files.f,$(MAP_MODEL),$(MAP_BENCH))
	$(call sim_run,$(MAP_BENCH_TOP),$(MBIST_DIR)/map/files.f,-DMAP_MODEL_NAME=$(MAP_MODEL_NAME) +seed=$(MAP_SEED),$(MBIST_DIR)/map_model.log)
