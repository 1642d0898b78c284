port,flops,setup_into_slow_ns,hold_into_fast_ns,setup_out_slow_ns,setup_out_endpoint
u_fifo.u_sram.u_macro:A,14,1.3489,0.1587,7.7473,u_collar_fifo.compare_open$_SDFF_PP0_/D
u_lane0.u_bank0.u_macro:A,11,1.3090,0.1693,8.3290,u_collar_l0b0.compare_open$_SDFF_PP0_/D
u_lane0.u_bank0.u_macro:B,13,1.6462,0.1736,7.5142,u_collar_l0b0.write_odd$_DFF_P_/SCD
u_lane0.u_bank1.u_macro:A,11,1.3138,0.1693,8.1104,u_collar_l0b1.compare_open$_SDFF_PP0_/D
u_lane0.u_bank1.u_macro:B,13,1.6533,0.1511,2.3953,scan_out[0]
u_lane1.u_bank0.u_macro:A,11,1.9205,0.1541,8.4577,u_collar_l1b0.compare_open$_SDFF_PP0_/D
u_lane1.u_bank0.u_macro:B,13,1.5683,0.1671,8.5537,u_lane1.bank0_capture_q[10]$_DFF_P_/SCD
u_lane1.u_bank1.u_macro:A,11,1.9250,0.1742,5.8863,u_collar_l1b1.compare_open$_SDFF_PP0_/D
u_lane1.u_bank1.u_macro:B,13,2.5910,0.1703,8.6151,u_lane1.bank1_capture_q[31]$_DFF_P_/SCD
u_pilot_store.u_sram.u_macro:A,14,1.4052,0.1652,6.8855,u_collar_pilot.compare_open$_SDFF_PP0_/D
u_reindex.u_map.u_macro:A,14,2.2673,0.1736,3.6093,scan_out[4]
u_twiddle.u_table.u_macro:A,14,1.3511,0.1680,3.1598,scan_out[3]
