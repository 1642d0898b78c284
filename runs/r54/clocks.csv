sink,corner,arrival_ns
core registers mean,slow,2.2527
core registers earliest,slow,2.1947
core registers latest,slow,2.3753
clock root net,slow,0.1840
u_fifo.u_sram.u_macro:A,slow,2.2817
u_lane0.u_bank0.u_macro:A,slow,2.3015
u_lane0.u_bank0.u_macro:B,slow,2.3009
u_lane0.u_bank1.u_macro:A,slow,2.2233
u_lane0.u_bank1.u_macro:B,slow,2.2183
u_lane1.u_bank0.u_macro:A,slow,2.2172
u_lane1.u_bank0.u_macro:B,slow,2.2174
u_lane1.u_bank1.u_macro:A,slow,2.3227
u_lane1.u_bank1.u_macro:B,slow,2.3229
u_pilot_store.u_sram.u_macro:A,slow,2.2462
u_reindex.u_map.u_macro:A,slow,2.2428
u_twiddle.u_table.u_macro:A,slow,2.2422
core registers mean,fast,0.9064
core registers earliest,fast,0.8443
core registers latest,fast,0.9903
clock root net,fast,0.0828
u_fifo.u_sram.u_macro:A,fast,0.9331
u_lane0.u_bank0.u_macro:A,fast,0.9022
u_lane0.u_bank0.u_macro:B,fast,0.9022
u_lane0.u_bank1.u_macro:A,fast,0.8825
u_lane0.u_bank1.u_macro:B,fast,0.8811
u_lane1.u_bank0.u_macro:A,fast,0.8548
u_lane1.u_bank0.u_macro:B,fast,0.8549
u_lane1.u_bank1.u_macro:A,fast,0.9008
u_lane1.u_bank1.u_macro:B,fast,0.9011
u_pilot_store.u_sram.u_macro:A,fast,0.8754
u_reindex.u_map.u_macro:A,fast,0.8722
u_twiddle.u_table.u_macro:A,fast,0.8557
core registers mean,typ,1.3960
core registers earliest,typ,1.3340
core registers latest,typ,1.4778
clock root net,typ,0.1189
u_fifo.u_sram.u_macro:A,typ,1.4175
u_lane0.u_bank0.u_macro:A,typ,1.4055
u_lane0.u_bank0.u_macro:B,typ,1.4053
u_lane0.u_bank1.u_macro:A,typ,1.3648
u_lane0.u_bank1.u_macro:B,typ,1.3620
u_lane1.u_bank0.u_macro:A,typ,1.3485
u_lane1.u_bank0.u_macro:B,typ,1.3486
u_lane1.u_bank1.u_macro:A,typ,1.4151
u_lane1.u_bank1.u_macro:B,typ,1.4154
u_pilot_store.u_sram.u_macro:A,typ,1.3699
u_reindex.u_map.u_macro:A,typ,1.3666
u_twiddle.u_table.u_macro:A,typ,1.3588
