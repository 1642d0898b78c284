# Settings shared by the sign-off configurations of blowhole_dem. Each
# configuration includes this file and adds its own [decks] table.
include = "signoff/blowhole_dem.limits.toml"
design = "design.json"

# Both clocks come from one divider with rising edges aligned, and every
# path between them is timed as one core period.
related_clocks = [["clk", "s_axil_aclk"]]

# The filled block is read as DEF, which the sign-off's own sessions can
# load. The GDS is KLayout's merge of that DEF, fill included, with the
# cells and SRAMs.
[files]
synth = "build/synth/blowhole_dem.v"
def = "build/layout/9_fill.def"
gds = "build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
# For the testbench only, because the bench cannot plant a fault inside the design (one bit of one word sticks on reads through the BIST port)
model = "tb/map_sram_model.v"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains go in by database edits after the floorplan and after global placement"

# Input bits that no function reads
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[30]", "s_axis_tdata[31]",
         "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits of a sample word outside its four 14-bit fields are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "every register write writes the whole word, so the write strobes are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field reaches above bit 27, and unlisted bits ignore writes"

# Power in function mode. The sign-off's workload is the testbench's
# sustained run (signoff/blowhole_dem.toml), and the memory test's power is
# measured in a configuration of its own.
[power]
mode = "func"

# Faults of the project's own checks
[[fault]]
name = "fanout_raised"
build = "python3 tests/faults/raise_fanout.py build/layout/8_eco.def"
command = "make check-fanout CHECK_DESIGN=build/layout/8_eco.def"
says = "FAIL  u_sequencer"
needs = ["build/layout/8_eco.def"]

[[fault]]
name = "lane_extra_register"
patch = "tests/faults/lane_extra_register.patch"
build = "make synth THREADS=4"
command = "make check-latency CHECK_DESIGN=build/synth/blowhole_dem.v"
says = "stages on the paths [3, 4]"

[[fault]]
name = "mbist_compare_masked"
patch = "tests/faults/mbist_compare_masked.patch"
fails = "bench"

[[fault]]
name = "gate_enable_high"
patch = "tests/faults/gate_enable_high.patch"
command = "make gate-activity"
says = "FAIL u_reindex.u_gate_sweep"

[[fault]]
name = "supply_window_stale"
patch = "tests/faults/supply_window_stale.patch"
command = "make check-supply-config"
says = "FAIL  signoff/blowhole_dem_supply.toml differs"
needs = ["build/layout/3_pdn.def"]

# Judged on every staged unit of the routed block after the ECO stage, on
# its extracted wires, where every stage of the clean layout passes. The
# fault's 86 registers unbalance the routed clock trees past the flow's
# stops, and its layout leaves hold and a slew share that the ECO stage
# cannot restore, so the patch widens those in its copy.
[[fault]]
name = "stage_pin_register"
patch = "tests/faults/stage_pin_register.patch"
build = "make eco THREADS=4"
command = "make check-stages CHECK_DESIGN=build/layout/8_eco.def"
says = "u_lane1 write"
release = true

# Committed hand-off views against the ones this build made

[[rebuilt]]
committed = "views/blowhole_dem.lef"
built = "build/views/blowhole_dem.lef"

[[rebuilt]]
committed = "views/blowhole_dem_slow.lib"
built = "build/views/blowhole_dem_slow.lib"

[[rebuilt]]
committed = "views/blowhole_dem_fast.lib"
built = "build/views/blowhole_dem_fast.lib"

[[rebuilt]]
committed = "views/blowhole_dem_func.sdc"
built = "build/views/blowhole_dem_func.sdc"

[[rebuilt]]
committed = "views/blowhole_dem_shift.sdc"
built = "build/views/blowhole_dem_shift.sdc"

[[rebuilt]]
committed = "views/blowhole_dem_clones.csv"
built = "build/views/blowhole_dem_clones.csv"

[[rebuilt]]
committed = "views/blowhole_dem_scan_chains.txt"
built = "build/views/blowhole_dem_scan_chains.txt"

[[rebuilt]]
committed = "views/blowhole_dem_shift_slow.lib"
built = "build/views/blowhole_dem_shift_slow.lib"

[[rebuilt]]
committed = "views/blowhole_dem_shift_fast.lib"
built = "build/views/blowhole_dem_shift_fast.lib"
