# Blowhole-DEM sign-off limits, from the block implementation specification.
kind = "block"
kit = "ihp-sg13g2"

# The specification's estimate of about 34,000 cells as placed; the sign-off
# command holds the synthesized count to 1.5 times it.
cells = 34000

[limits]
ir_drop_pct = 3.0

# TopMetal2 belongs to the top level.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Sample input and carrier output on the core clock
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

# AXI4-Lite on its 50 MHz clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# Core reset and scan ports in function mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 45.0]

# Scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 45.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput: 2,048 points, three segments, last window sample to last carrier
[[goal]]
figure = "bench_symbol_cycles"
max = 13000

# Outline fixed at the RTL freeze: the bounding box of the L that a starting
# utilization of 52% after 20 um SRAM halos gives for the frozen netlist,
# 2,531.04 by 1,595.16 um at the die.
[[goal]]
figure = "die_area_um2"
max = 4037414
