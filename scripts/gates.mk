# Clock gate activity bench

.PHONY: gate-activity

TOP   ?= blowhole_dem
BUILD ?= build

GATES_DIR      ?= $(BUILD)/gates
GATE_BENCH     := tests/gates/gate_activity_tb.sv
GATE_BENCH_TOP := gate_activity_tb

gate-activity: $(RTL_FILES) $(GATE_BENCH)
	$(if $(RTL_FILES),,$(error RTL_FILES is empty: include scripts/gates.mk from the top Makefile))
	rm -rf $(GATES_DIR)
	$(call sim_file_list,$(GATES_DIR)/files.f,$(RTL_FILES),$(GATE_BENCH))
	$(call sim_run,$(GATE_BENCH_TOP),$(GATES_DIR)/files.f,,$(GATES_DIR)/gate_activity.log)
