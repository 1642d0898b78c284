{
  "top": "blowhole_dem",
  "files": [
    "rtl/dem_clock_gate.sv",
    "rtl/dem_compare_gate.sv",
    "rtl/dem_sram_1p_512x64.sv",
    "rtl/dem_sram_1p_512x32.sv",
    "rtl/dem_sram_1p_512x16.sv",
    "rtl/dem_sram_2p_1024x32.sv",
    "rtl/dem_axil.sv",
    "rtl/dem_input.sv",
    "rtl/dem_fifo.sv",
    "rtl/dem_twiddle.sv",
    "rtl/dem_lane.sv",
    "rtl/dem_sequencer.sv",
    "rtl/dem_reindex.sv",
    "rtl/dem_pilot_store.sv",
    "rtl/dem_estimator.sv",
    "rtl/dem_combiner.sv",
    "rtl/dem_mbist.sv",
    "rtl/dem_mbist_collar.sv",
    "rtl/blowhole_dem.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "s_axil_aclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "blowhole_dem_tb",
    "files": ["tb/blowhole_dem_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/memtest"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=sizes", "+test=scaling", "+test=band", "+test=context",
                 "+test=tags", "+test=tag_spacing", "+test=cut_window", "+test=axil",
                 "+test=reset_core", "+test=reset_axil", "+test=mbist"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dem_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["the INTI FFT core paper for OFDM"]}
}
