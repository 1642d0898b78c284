# Layout settings of blowhole_dem, by stage

# Kit
set site CoreSite
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_sdf* sg13g2_dl*
    sg13g2_decap_* sg13g2_fill_*
}

# Clock gate cell of dem_clock_gate
set clock_gate_cell sg13g2_slgcp_1

# Wire capacitance by corner, as sign-off extracts it
set corner_capacitance_scale {slow 1.12 fast 0.88 typ 1.00}

# Floorplan
# The outline was fixed at the RTL freeze, when the scan netlist at a
# starting utilization of 52% after the SRAM halos gave this L. Chip
# integration plans around it, so every later netlist is laid out in it and
# its utilization is only reported against the 52%.
set die_width 2531.04
set die_height 1595.16
set die_notch_width 1059.84
set die_notch_height 929.88
set target_utilization 0.52
set utilization_tolerance 0.02
set macro_halo 20.0
set core_margin_sites 20
set core_margin_rows 3

# Macros by role, found by master and instance name
# The four 1024x32 banks are sorted by name, so lane 0's pair comes first.
set macro_roles {
    fifo        RM_IHPSG13_1P_512x64_c2_bm_bist   *fifo*
    pilot_store RM_IHPSG13_1P_512x64_c2_bm_bist   *pilot*
    twiddle     RM_IHPSG13_1P_512x32_c2_bm_bist   *
    carrier_map RM_IHPSG13_1P_512x16_c2_bm_bist   *
    bank        RM_IHPSG13_2P_1024x32_c2_bm_bist  *
}

# Channel between the pilot store's and the FIFO's halos
set corner_channel 80.0

# Pins
set pin_pitch_tracks 4
set pin_length 1.0
set pin_layer_horizontal_edge Metal4
set pin_layer_vertical_edge Metal3
set pin_groups {
    sample   notch  {s_axis_*}
    carrier  east   {m_axis_*}
    south    south  {s_axil_* clk rst_n scan_*}
}

# Power grid
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch_rows 14
set strap_tm1_width 2.2
set strap_tm1_pitch 25.2
set strap_tm1_offset 13.6

# Scan
set scan_chains 8
set scan_balance 0.10
# The AXI4-Lite port's chain keeps index 6, on which the constraints time
# its scan ports with that port's clock.
set scan_fixed_chains {s_axil_aclk 6}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4}
set scan_enable_root_buffer sg13g2_buf_16

# Placement
set place_density 0.60
set place_timing_driven 1
set place_routability_driven 1
set route_layer_adjustment 0.3
# Routed wires gave some flop outputs up to 4% more load than the placement
# estimate (R17: 312.5 fF against the library's 300 fF), so the design
# repairs after placement, the tree and global routing keep 10% in hand.
set design_cap_margin 10

# Issue logic
# The sequencer's issue registers, and the logic that only they feed on its
# way to the banks' A pins, address all four banks in the same cycle. They
# are held in a region around a point that place.tcl computes from the
# banks' pins.
set issue_registers {
    u_sequencer.butterfly_previous* u_sequencer.low_mask* u_sequencer.span* u_sequencer.pass_valid*
}
# The lanes' registers that take the butterfly's words and swap flag load
# in the cycle in which the banks take the issue logic's addresses. Left
# free, placement pulled them 200 to 450 um east with the sequencer's state
# in R19, and the word and select nets with them, so they join the region.
set issue_lane_registers {u_lane*.word0_issue_q* u_lane*.word1_issue_q* u_lane*.swap_issue_q*}
set issue_banks {u_lane0.u_bank* u_lane1.u_bank*}
set issue_far_banks {u_lane0.u_bank0.u_macro u_lane1.u_bank1.u_macro}
set issue_near_banks {u_lane0.u_bank1.u_macro u_lane1.u_bank0.u_macro}
set issue_pins A_*
set issue_region_density 0.5

# Memory test
# Each collar's registers are held in front of its SRAM's BIST pins, and
# the march sequencer's beside the AXI4-Lite pins (place.tcl).
set test_collars {
    u_collar_fifo    u_fifo.u_sram.u_macro
    u_collar_twiddle u_twiddle.u_table.u_macro
    u_collar_map     u_reindex.u_map.u_macro
    u_collar_pilot   u_pilot_store.u_sram.u_macro
    u_collar_l0b0    u_lane0.u_bank0.u_macro
    u_collar_l0b1    u_lane0.u_bank1.u_macro
    u_collar_l1b0    u_lane1.u_bank0.u_macro
    u_collar_l1b1    u_lane1.u_bank1.u_macro
}
set test_pins *BIST*
# Function registers fixed at the same pins as a collar's read registers
set test_shared_read_registers {
    u_collar_fifo u_fifo.read_data_q*
}
# AND gates between the function's read registers and the compare, and the
# largest gap between a gate and its register after legalization (the FIFO's
# registers are packed at the read data pins, so some of its gates land a row
# away)
set compare_gates *.u_compare_*.u_cell
set compare_gate_distance 20.0
set test_region_density 0.5
set test_sequencer u_mbist
set test_sequencer_ports s_axil_*

# Clock tree
# The leaves drive at most eight pins, the library's fanout limit. No
# distance between buffers is set, since a bound of 160 um made every path
# as deep as the hops from the south edge to the far corner of the L.
# The tree is built from buf_2 to buf_8, with buf_16 at the root only. No
# net of the tree drives more than eight pins, which buf_8 drives within the
# slew aim, and the free part of the core tree, which switches in every
# cycle of the quiet workload, took 15 buf_16 where they were allowed: at
# the tree stage of release 1.6's placement its cells drew 1.089 mW against
# 0.921 mW without them (slow corner), for a tree 0.22 ns later, and the
# routed block's workload came to 5.472 mW against 5.741 mW (R48, layouts e
# and f).
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.10
# The AXI4-Lite clock's delay chain is built from buf_8. The tree behind
# it grows more from the fast to the slow corner than the core tree, so the
# chain must grow less for the two means to meet at every corner. In a
# chain of its own kind buf_16 grows 2.28 times, buf_8 2.32 and buf_2 2.36
# (the kit's Liberty). With buf_2 the means stayed 0.020 and 0.023 ns apart
# at the slow and fast corners, with opposite signs, and with buf_16 0.009
# and 0.023 ns, both of one sign, since no faster cell was left to size the
# chain with (R70).
set clock_balance_buffer sg13g2_buf_8
set clock_balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The two clocks' mean insertion delays: within 0.10 ns while the tree is
# built and routed, and within 0.02 ns on the routed block, which leaves
# the hold between the domains that the integration notes count on.
set clock_balance_bound 0.10
set clock_balance_final_bound 0.02
# The core registers' clock spread at the slow corner on the routed block,
# and the aim to which the ECO stage sizes the tree's end leaves
set clock_spread_bound 0.20
set clock_spread_aim 0.17
set clock_leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_delay_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# SRAM clock trunk
# The ports on the trunk by branch along the data flow. Each branch's head
# buffer sits on the clock root's net beside the core tree's first buffer.
# The legs are laid farthest SRAM first, and each leaves from the branch's
# buffer nearest its SRAM, with a buffer at least every hop.
set sram_trunk_branches {
    west   {u_lane0.u_bank1.u_macro u_lane0.u_bank0.u_macro}
    north  {u_lane1.u_bank0.u_macro u_lane1.u_bank1.u_macro}
    centre {u_fifo.u_sram.u_macro u_twiddle.u_table.u_macro u_pilot_store.u_sram.u_macro u_reindex.u_map.u_macro}
}
set sram_trunk_hop 1000.0
set sram_trunk_pin_gap 5.0
set sram_trunk_cell sg13g2_buf_8
# Hops are buf_8 or larger. A leg with a buf_4 hop that met its fast plan
# on the tree stage's estimate brought its port 0.11 ns later at the slow
# corner on the routed wires, and 0.04 ns later at the fast corner.
set sram_trunk_sizes {sg13g2_buf_8 sg13g2_buf_16}
set sram_trunk_tap_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_trunk_stage_cell sg13g2_buf_1
set sram_trunk_max_stages 6
# SRAM clock taps on core nets
# Each SRAM port's tap buffer is fed from a net of the ungated tree that
# arrives this much (slow corner, ns) before the port's planned arrival at
# least and at most: a tap buffer with its wire takes about 0.15 ns.
# A net further off feeds the port through a second buffer beside its pins,
# from nets earlier by that much more.
set sram_tap_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_tap_min_delay 0.04
set sram_tap_max_delay 0.60
set sram_tap_near_sizes {sg13g2_buf_4 sg13g2_buf_8}
set sram_tap_near_min_delay 0.20
set sram_tap_near_max_delay 0.90
# Sizes that the ECO stage tries for the taps on the routed wires
set sram_tap_tune_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Repair after the tree and on the global routes aims at the ECO stage's
# hold margin. Stopping at 0.10 ns left 201 ends for the ECO to pad and the
# core tree's spread at 0.236 ns on R48's third layout.
set setup_margin 0.05
set hold_margin 0.125
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}

# Routing
# The sample pins nearest the notch's inner corner sit 20 um from it.
set notch_corner_keepout 10.0
# Width of the blockage strips outside the die along the notch's edges
set notch_edge_keepout 1.0
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The routed block is repaired once more when a check at either corner, in
# either mode, timed on the extracted wires, misses these margins. The setup
# margin is the plan's aim at sign-off. Earlier repairs stop at 0.05 ns, and
# on the first layout of release 1.5 they left lane 0 bank 1's read of bit
# 23 at +0.54 ns behind two small inverters. The hold margin is the aim of
# 0.10 ns at sign-off plus the most by which the flow's hold at an endpoint
# read above the sign-off's on R43 (0.022 ns at the fast corner, R47).
set eco_setup_margin 0.9
set eco_hold_margin 0.125
set eco_rounds 4
# Delay cell that the ECO stage sets by hand where hold repair finds no
# room, and the setup slack beyond the margin that an end must have for it
set eco_pad_cell sg13g2_dlygate4sd1_1
set eco_pad_setup_room 1.0
# Share of each net's capacitance and slew limits kept in hand for the
# fill, in percent. The sign-off's extraction read the twiddle table's
# address pin A_ADDR[7] at 0.605 ns against its 0.595 ns limit on R42's
# first build, where the flow's own timing had it inside.
set eco_cap_margin 5
set eco_slew_margin 5

# Fill
# The routed logic leaves few gaps on Metal2 wide enough for the platform's
# fill (5 x 2 um shapes, 1.2 um apart and 1.0 um from other metal), which left
# five of the block's 800 um windows at 22 to 24% against the kit's 25%. With
# shorter shapes, 1.0 um between shapes and 0.75 um to other metal, every
# block window of R19 reaches 26.1%. The shapes stay 2 um wide, as the
# platform's are, and every value is inside the kit's filler rules.
set metal2_fill_widths {5.0 4.0 3.0 2.0}
set metal2_fill_heights {2.0 2.0 2.0 2.0}
set metal2_fill_space 1.0
set metal2_fill_metal_space 0.75
