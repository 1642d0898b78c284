port,scene,endpoints,setup_ns,endpoint
u_fifo.u_sram.u_macro:A,slow,64,2.4358,u_collar_fifo.read_word[62]$_DFF_P_/D
u_fifo.u_sram.u_macro:A,fast,64,6.9765,u_fifo.read_data_q[31]$_DFF_P_/D
u_fifo.u_sram.u_macro:A,typ,64,5.3491,u_fifo.read_data_q[31]$_DFF_P_/D
u_lane0.u_bank0.u_macro:A,slow,32,1.4328,u_lane0.bank0_capture_q[16]$_DFF_P_/D
u_lane0.u_bank0.u_macro:A,fast,32,6.6752,u_lane0.bank0_capture_q[19]$_DFF_P_/D
u_lane0.u_bank0.u_macro:A,typ,32,4.7781,u_lane0.bank0_capture_q[19]$_DFF_P_/D
u_lane0.u_bank0.u_macro:B,slow,0,,
u_lane0.u_bank0.u_macro:B,fast,0,,
u_lane0.u_bank0.u_macro:B,typ,0,,
u_lane0.u_bank1.u_macro:A,slow,32,1.4954,u_lane0.bank1_capture_q[10]$_DFF_P_/D
u_lane0.u_bank1.u_macro:A,fast,32,6.6934,u_lane0.bank1_capture_q[10]$_DFF_P_/D
u_lane0.u_bank1.u_macro:A,typ,32,4.8151,u_lane0.bank1_capture_q[10]$_DFF_P_/D
u_lane0.u_bank1.u_macro:B,slow,0,,
u_lane0.u_bank1.u_macro:B,fast,0,,
u_lane0.u_bank1.u_macro:B,typ,0,,
u_lane1.u_bank0.u_macro:A,slow,32,1.1935,u_lane1.bank0_capture_q[7]$_DFF_P_/D
u_lane1.u_bank0.u_macro:A,fast,32,6.6001,u_lane1.bank0_capture_q[7]$_DFF_P_/D
u_lane1.u_bank0.u_macro:A,typ,32,4.6415,u_lane1.bank0_capture_q[7]$_DFF_P_/D
u_lane1.u_bank0.u_macro:B,slow,0,,
u_lane1.u_bank0.u_macro:B,fast,0,,
u_lane1.u_bank0.u_macro:B,typ,0,,
u_lane1.u_bank1.u_macro:A,slow,32,1.1433,u_lane1.bank1_capture_q[19]$_DFF_P_/D
u_lane1.u_bank1.u_macro:A,fast,32,6.5695,u_lane1.bank1_capture_q[19]$_DFF_P_/D
u_lane1.u_bank1.u_macro:A,typ,32,4.6080,u_lane1.bank1_capture_q[19]$_DFF_P_/D
u_lane1.u_bank1.u_macro:B,slow,0,,
u_lane1.u_bank1.u_macro:B,fast,0,,
u_lane1.u_bank1.u_macro:B,typ,0,,
u_pilot_store.u_sram.u_macro:A,slow,64,1.7844,u_pilot_store.read_data[26]$_DFF_P_/D
u_pilot_store.u_sram.u_macro:A,fast,64,6.8348,u_pilot_store.read_data[26]$_DFF_P_/D
u_pilot_store.u_sram.u_macro:A,typ,64,5.0191,u_pilot_store.read_data[26]$_DFF_P_/D
u_reindex.u_map.u_macro:A,slow,16,2.2896,u_reindex.map_capture[13]$_DFF_P_/D
u_reindex.u_map.u_macro:A,fast,16,7.0038,u_reindex.map_capture[15]$_DFF_P_/D
u_reindex.u_map.u_macro:A,typ,16,5.3036,u_reindex.map_capture[15]$_DFF_P_/D
u_twiddle.u_table.u_macro:A,slow,32,2.4461,u_collar_twiddle.read_word[29]$_DFF_P_/D
u_twiddle.u_table.u_macro:A,fast,32,7.0693,u_collar_twiddle.read_word[15]$_DFF_P_/D
u_twiddle.u_table.u_macro:A,typ,32,5.4000,u_collar_twiddle.read_word[29]$_DFF_P_/D
