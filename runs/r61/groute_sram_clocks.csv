# made from build_run/layout/7_groute.odb (r56, constraints and flow of 23ff665) and build/layout/7_groute.odb (r61, c7f79eb): estimate_parasitics -global_routing on the global routes stored in the database, slow, fast and typ libraries read; the *_rerouted columns come from a new global route as flow/route.tcl makes it; arrival is sink_arrival (flow/report_clocks.tcl), register_mean is register_means (flow/clock_balance.tcl); offset_ahead = register_mean - arrival; plan from flow/sram_clock_schedule.tcl (r61) and 4438f7d (r56); late_of_plan = planned offset - offset_ahead (the schedule error of the flow, late above zero), share as in sram_schedule_miss without the slew caps, ns
release,instance,port,clock_pin,corner,arrival,register_mean,offset_ahead,planned_offset,late_of_plan,late_tolerance,early_room,share_of_tolerance,common_point,verdict,arrival_rerouted,register_mean_rerouted,offset_ahead_rerouted
r56,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,fast,0.4047,1.0981,0.6934,0.525,-0.1684,0.060,0.656,0.26,,within plan,0.3966,1.0589,0.6623
r56,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,typ,0.5970,1.6508,1.0538,0.827,-0.2268,0.090,1.010,0.22,,within plan,0.5864,1.6005,1.0141
r56,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,slow,0.9376,2.6240,1.6864,1.341,-0.3454,0.150,1.630,0.21,,within plan,0.9239,2.5537,1.6298
r56,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,fast,0.5180,1.0981,0.5801,0.465,-0.1151,0.060,0.567,0.20,,within plan,0.6303,1.0589,0.4286
r56,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,typ,0.7389,1.6508,0.9119,0.701,-0.2109,0.090,0.874,0.24,,within plan,0.8759,1.6005,0.7246
r56,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,slow,1.1171,2.6240,1.5069,1.098,-0.4089,0.150,1.410,0.29,,within plan,1.2893,2.5537,1.2644
r56,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,fast,0.9308,1.0981,0.1673,0.152,-0.0153,0.060,0.121,0.13,,within plan,0.8600,1.0589,0.1989
r56,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,typ,1.3689,1.6508,0.2819,0.219,-0.0629,0.090,0.186,0.34,,within plan,1.2770,1.6005,0.3235
r56,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,slow,2.1499,2.6240,0.4741,0.319,-0.1551,0.150,0.300,0.52,,within plan,2.0344,2.5537,0.5193
r56,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,fast,0.6062,1.0981,0.4919,0.436,-0.0559,0.060,0.795,0.07,,within plan,0.5534,1.0589,0.5055
r56,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,typ,0.8863,1.6508,0.7645,0.666,-0.0985,0.090,1.225,0.08,,within plan,0.8191,1.6005,0.7814
r56,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,slow,1.3781,2.6240,1.2459,1.053,-0.1929,0.150,1.976,0.10,,within plan,1.2947,2.5537,1.2590
r56,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,fast,0.9629,1.0981,0.1352,0.085,-0.0502,0.060,0.121,0.41,,within plan,0.8984,1.0589,0.1605
r56,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,typ,1.4236,1.6508,0.2272,0.127,-0.1002,0.090,0.186,0.54,,within plan,1.3403,1.6005,0.2602
r56,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,slow,2.2443,2.6240,0.3797,0.184,-0.1957,0.150,0.300,0.65,,within plan,2.1382,2.5537,0.4155
r56,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,fast,0.5104,1.0981,0.5877,0.474,-0.1137,0.060,0.721,0.16,,within plan,0.5524,1.0589,0.5065
r56,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,typ,0.7305,1.6508,0.9203,0.697,-0.2233,0.090,1.110,0.20,,within plan,0.7785,1.6005,0.8220
r56,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,slow,1.1099,2.6240,1.5141,1.084,-0.4301,0.150,1.791,0.24,,within plan,1.1672,2.5537,1.3865
r56,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,fast,0.7842,1.0981,0.3139,0.222,-0.0919,0.060,0.121,0.76,,within plan,0.7790,1.0589,0.2799
r56,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,typ,1.2055,1.6508,0.4453,0.309,-0.1363,0.090,0.186,0.73,,within plan,1.1924,1.6005,0.4081
r56,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,slow,1.9636,2.6240,0.6604,0.458,-0.2024,0.150,0.300,0.67,,within plan,1.9272,2.5537,0.6265
r56,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,fast,0.5247,1.0981,0.5734,0.443,-0.1304,0.060,0.428,0.30,,within plan,0.4972,1.0589,0.5617
r56,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,typ,0.7641,1.6508,0.8867,0.654,-0.2327,0.090,0.659,0.35,,within plan,0.7265,1.6005,0.8740
r56,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,slow,1.1832,2.6240,1.4408,1.016,-0.4248,0.150,1.063,0.40,,within plan,1.1338,2.5537,1.4199
r56,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,fast,0.8824,1.0981,0.2157,0.132,-0.0837,0.060,0.121,0.69,,within plan,0.7979,1.0589,0.2610
r56,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,typ,1.3045,1.6508,0.3463,0.176,-0.1703,0.090,0.186,0.92,,within plan,1.2020,1.6005,0.3985
r56,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,slow,2.0617,2.6240,0.5623,0.245,-0.3173,0.150,0.300,1.06,,early beyond room,1.9318,2.5537,0.6219
r56,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,fast,0.3423,1.0981,0.7558,0.514,-0.2418,0.060,0.724,0.33,,within plan,0.3351,1.0589,0.7238
r56,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,typ,0.5380,1.6508,1.1128,0.770,-0.3428,0.090,1.116,0.31,,within plan,0.5285,1.6005,1.0720
r56,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,slow,0.8785,2.6240,1.7455,1.206,-0.5395,0.150,1.800,0.30,,within plan,0.8662,2.5537,1.6875
r56,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,fast,0.3870,1.0981,0.7111,0.470,-0.2411,0.060,0.771,0.31,,within plan,0.3845,1.0589,0.6744
r56,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,typ,0.6058,1.6508,1.0450,0.701,-0.3440,0.090,1.187,0.29,,within plan,0.6040,1.6005,0.9965
r56,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,slow,0.9903,2.6240,1.6337,1.094,-0.5397,0.150,1.916,0.28,,within plan,0.9909,2.5537,1.5628
r56,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,fast,0.3117,1.0981,0.7864,0.510,-0.2764,0.060,0.479,0.58,,within plan,0.3091,1.0589,0.7498
r56,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,typ,0.4887,1.6508,1.1621,0.744,-0.4181,0.090,0.737,0.57,,within plan,0.4862,1.6005,1.1143
r56,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,slow,0.7964,2.6240,1.8276,1.151,-0.6766,0.150,1.190,0.57,,within plan,0.7953,2.5537,1.7584
r61,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,fast,0.3704,0.9855,0.6151,0.547,-0.0681,0.060,0.634,0.11,root,within plan,0.3865,1.0063,0.6198
r61,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,typ,0.5345,1.5028,0.9683,0.861,-0.1073,0.090,0.976,0.11,root,within plan,0.5523,1.5281,0.9758
r61,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,slow,0.8222,2.4081,1.5859,1.396,-0.1899,0.150,1.575,0.12,root,within plan,0.8388,2.4367,1.5979
r61,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,fast,0.4373,0.9855,0.5482,0.487,-0.0612,0.060,0.572,0.11,root,within plan,0.4996,1.0063,0.5067
r61,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,typ,0.6388,1.5028,0.8640,0.735,-0.1290,0.090,0.881,0.15,root,within plan,0.7199,1.5281,0.8082
r61,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,slow,0.9991,2.4081,1.4090,1.152,-0.2570,0.150,1.422,0.18,root,within plan,1.0995,2.4367,1.3372
r61,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,fast,0.7963,0.9855,0.1892,0.152,-0.0372,0.060,0.121,0.31,tap,within plan,0.8239,1.0063,0.1824
r61,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,typ,1.2144,1.5028,0.2884,0.219,-0.0694,0.090,0.186,0.37,tap,within plan,1.2463,1.5281,0.2818
r61,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,slow,1.9649,2.4081,0.4432,0.319,-0.1242,0.150,0.300,0.41,tap,within plan,1.9996,2.4367,0.4371
r61,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,fast,0.4555,0.9855,0.5300,0.458,-0.0720,0.060,0.773,0.09,root,within plan,0.5054,1.0063,0.5009
r61,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,typ,0.6797,1.5028,0.8231,0.700,-0.1231,0.090,1.191,0.10,root,within plan,0.7465,1.5281,0.7816
r61,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,slow,1.0870,2.4081,1.3211,1.108,-0.2131,0.150,1.921,0.11,root,within plan,1.1740,2.4367,1.2627
r61,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,fast,0.8892,0.9855,0.0963,0.085,-0.0113,0.060,0.121,0.09,tap,within plan,0.9254,1.0063,0.0809
r61,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,typ,1.3881,1.5028,0.1147,0.127,+0.0123,0.090,0.186,0.14,tap,within plan,1.4361,1.5281,0.0920
r61,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,slow,2.2754,2.4081,0.1327,0.184,+0.0513,0.150,0.300,0.34,tap,within plan,2.3384,2.4367,0.0983
r61,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,fast,0.5449,0.9855,0.4406,0.496,+0.0554,0.060,0.741,0.92,root,within plan,0.6783,1.0063,0.3280
r61,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,typ,0.7628,1.5028,0.7400,0.731,-0.0090,0.090,1.141,0.01,root,within plan,0.9300,1.5281,0.5981
r61,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,slow,1.1457,2.4081,1.2624,1.139,-0.1234,0.150,1.842,0.07,root,within plan,1.3470,2.4367,1.0897
r61,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,fast,0.7839,0.9855,0.2016,0.222,+0.0204,0.060,0.121,0.34,tap,within plan,0.8220,1.0063,0.1843
r61,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,typ,1.2137,1.5028,0.2891,0.309,+0.0199,0.090,0.186,0.22,tap,within plan,1.2557,1.5281,0.2724
r61,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,slow,1.9751,2.4081,0.4330,0.458,+0.0250,0.150,0.300,0.17,tap,within plan,2.0170,2.4367,0.4197
r61,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,fast,0.5206,0.9855,0.4649,0.465,+0.0001,0.060,0.414,0.00,root,within plan,0.6552,1.0063,0.3511
r61,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,typ,0.7381,1.5028,0.7647,0.688,-0.0767,0.090,0.638,0.12,root,within plan,0.9062,1.5281,0.6219
r61,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,slow,1.1180,2.4081,1.2901,1.071,-0.2191,0.150,1.030,0.21,root,within plan,1.3200,2.4367,1.1167
r61,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,fast,0.8903,0.9855,0.0952,0.132,+0.0368,0.060,0.121,0.61,tap,within plan,0.9267,1.0063,0.0796
r61,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,typ,1.3808,1.5028,0.1220,0.176,+0.0540,0.090,0.186,0.60,tap,within plan,1.4206,1.5281,0.1075
r61,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,slow,2.2420,2.4081,0.1661,0.245,+0.0789,0.150,0.300,0.53,tap,within plan,2.2805,2.4367,0.1562
r61,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,fast,0.3943,0.9855,0.5912,0.536,-0.0552,0.060,0.702,0.08,root,within plan,0.4175,1.0063,0.5888
r61,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,typ,0.6032,1.5028,0.8996,0.804,-0.0956,0.090,1.082,0.09,root,within plan,0.6290,1.5281,0.8991
r61,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,slow,0.9794,2.4081,1.4287,1.261,-0.1677,0.150,1.745,0.10,root,within plan,1.0048,2.4367,1.4319
r61,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,fast,0.4378,0.9855,0.5477,0.492,-0.0557,0.060,0.749,0.07,root,within plan,0.4617,1.0063,0.5446
r61,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,typ,0.6713,1.5028,0.8315,0.735,-0.0965,0.090,1.153,0.08,root,within plan,0.6977,1.5281,0.8304
r61,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,slow,1.0927,2.4081,1.3154,1.149,-0.1664,0.150,1.861,0.09,root,within plan,1.1187,2.4367,1.3180
r61,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,fast,0.3877,0.9855,0.5978,0.527,-0.0708,0.060,0.473,0.15,root,within plan,0.4111,1.0063,0.5952
r61,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,typ,0.5745,1.5028,0.9283,0.772,-0.1563,0.090,0.729,0.21,root,within plan,0.6005,1.5281,0.9276
r61,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,slow,0.9110,2.4081,1.4971,1.195,-0.3021,0.150,1.176,0.26,root,within plan,0.9367,2.4367,1.5000
