# made from build_run/layout/7_groute.odb (r56, constraints and flow of 23ff665) and build/layout/7_groute.odb (r60c, afa06de): estimate_parasitics -global_routing on the global routes stored in the database, slow, fast and typ libraries read; the *_rerouted columns come from a new global route as flow/route.tcl makes it; arrival is sink_arrival (flow/report_clocks.tcl), register_mean is register_means (flow/clock_balance.tcl); offset_ahead = register_mean - arrival; plan from flow/sram_clock_schedule.tcl (r60c) and 4438f7d (r56); late_of_plan = planned offset - offset_ahead (the schedule error of the flow, late above zero), share as in sram_schedule_miss without the slew caps, ns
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
r60c,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,fast,0.4239,1.0226,0.5987,0.547,-0.0517,0.060,0.634,0.08,root,within plan,0.3550,0.9907,0.6357
r60c,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,typ,0.5939,1.5480,0.9541,0.861,-0.0931,0.090,0.976,0.10,root,within plan,0.5140,1.5126,0.9986
r60c,u_fifo.u_sram.u_macro,A,u_fifo.u_sram.u_macro/A_CLK,slow,0.8916,2.4647,1.5731,1.396,-0.1771,0.150,1.575,0.11,root,within plan,0.7941,2.4278,1.6337
r60c,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,fast,0.5240,1.0226,0.4986,0.487,-0.0116,0.060,0.572,0.02,root,within plan,0.5258,0.9907,0.4649
r60c,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,typ,0.7479,1.5480,0.8001,0.735,-0.0651,0.090,0.881,0.07,root,within plan,0.7540,1.5126,0.7586
r60c,u_lane0.u_bank0.u_macro,A,u_lane0.u_bank0.u_macro/A_CLK,slow,1.1379,2.4647,1.3268,1.152,-0.1748,0.150,1.422,0.12,root,within plan,1.1507,2.4278,1.2771
r60c,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,fast,0.8400,1.0226,0.1826,0.152,-0.0306,0.060,0.121,0.25,tap,within plan,0.8086,0.9907,0.1821
r60c,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,typ,1.2671,1.5480,0.2809,0.219,-0.0619,0.090,0.186,0.33,tap,within plan,1.2313,1.5126,0.2813
r60c,u_lane0.u_bank0.u_macro,B,u_lane0.u_bank0.u_macro/B_CLK,slow,2.0287,2.4647,0.4360,0.319,-0.1170,0.150,0.300,0.39,tap,within plan,1.9886,2.4278,0.4392
r60c,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,fast,0.5068,1.0226,0.5158,0.458,-0.0578,0.060,0.773,0.07,root,within plan,0.4949,0.9907,0.4958
r60c,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,typ,0.7511,1.5480,0.7969,0.700,-0.0969,0.090,1.191,0.08,root,within plan,0.7392,1.5126,0.7734
r60c,u_lane0.u_bank1.u_macro,A,u_lane0.u_bank1.u_macro/A_CLK,slow,1.1850,2.4647,1.2797,1.108,-0.1717,0.150,1.921,0.09,root,within plan,1.1781,2.4278,1.2497
r60c,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,fast,0.9188,1.0226,0.1038,0.085,-0.0188,0.060,0.121,0.16,tap,within plan,0.8722,0.9907,0.1185
r60c,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,typ,1.4155,1.5480,0.1325,0.127,-0.0055,0.090,0.186,0.03,tap,within plan,1.3562,1.5126,0.1564
r60c,u_lane0.u_bank1.u_macro,B,u_lane0.u_bank1.u_macro/B_CLK,slow,2.2912,2.4647,0.1735,0.184,+0.0105,0.150,0.300,0.07,tap,within plan,2.2138,2.4278,0.2140
r60c,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,fast,0.6003,1.0226,0.4223,0.496,+0.0737,0.060,0.741,1.23,root,late beyond tolerance,0.5083,0.9907,0.4824
r60c,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,typ,0.8359,1.5480,0.7121,0.731,+0.0189,0.090,1.141,0.21,root,within plan,0.7178,1.5126,0.7948
r60c,u_lane1.u_bank0.u_macro,A,u_lane1.u_bank0.u_macro/A_CLK,slow,1.2259,2.4647,1.2388,1.139,-0.0998,0.150,1.842,0.05,root,within plan,1.0850,2.4278,1.3428
r60c,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,fast,0.7855,1.0226,0.2371,0.222,-0.0151,0.060,0.121,0.12,tap,within plan,0.7685,0.9907,0.2222
r60c,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,typ,1.2130,1.5480,0.3350,0.309,-0.0260,0.090,0.186,0.14,tap,within plan,1.1935,1.5126,0.3191
r60c,u_lane1.u_bank0.u_macro,B,u_lane1.u_bank0.u_macro/B_CLK,slow,1.9750,2.4647,0.4897,0.458,-0.0317,0.150,0.300,0.11,tap,within plan,1.9497,2.4278,0.4781
r60c,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,fast,0.5858,1.0226,0.4368,0.465,+0.0282,0.060,0.414,0.47,root,within plan,0.4953,0.9907,0.4954
r60c,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,typ,0.8202,1.5480,0.7278,0.688,-0.0398,0.090,0.638,0.06,root,within plan,0.7030,1.5126,0.8096
r60c,u_lane1.u_bank1.u_macro,A,u_lane1.u_bank1.u_macro/A_CLK,slow,1.2091,2.4647,1.2556,1.071,-0.1846,0.150,1.030,0.18,root,within plan,1.0698,2.4278,1.3580
r60c,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,fast,0.8922,1.0226,0.1304,0.132,+0.0016,0.060,0.121,0.03,tap,within plan,0.8855,0.9907,0.1052
r60c,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,typ,1.3805,1.5480,0.1675,0.176,+0.0085,0.090,0.186,0.09,tap,within plan,1.3734,1.5126,0.1392
r60c,u_lane1.u_bank1.u_macro,B,u_lane1.u_bank1.u_macro/B_CLK,slow,2.2422,2.4647,0.2225,0.245,+0.0225,0.150,0.300,0.15,tap,within plan,2.2336,2.4278,0.1942
r60c,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,fast,0.4247,1.0226,0.5979,0.536,-0.0619,0.060,0.702,0.09,root,within plan,0.3938,0.9907,0.5969
r60c,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,typ,0.6350,1.5480,0.9130,0.804,-0.1090,0.090,1.082,0.10,root,within plan,0.6000,1.5126,0.9126
r60c,u_pilot_store.u_sram.u_macro,A,u_pilot_store.u_sram.u_macro/A_CLK,slow,1.0148,2.4647,1.4499,1.261,-0.1889,0.150,1.745,0.11,root,within plan,0.9698,2.4278,1.4580
r60c,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,fast,0.4670,1.0226,0.5556,0.492,-0.0636,0.060,0.749,0.08,root,within plan,0.4378,0.9907,0.5529
r60c,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,typ,0.7018,1.5480,0.8462,0.735,-0.1112,0.090,1.153,0.10,root,within plan,0.6686,1.5126,0.8440
r60c,u_reindex.u_map.u_macro,A,u_reindex.u_map.u_macro/A_CLK,slow,1.1269,2.4647,1.3378,1.149,-0.1888,0.150,1.861,0.10,root,within plan,1.0835,2.4278,1.3443
r60c,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,fast,0.4535,1.0226,0.5691,0.527,-0.0421,0.060,0.473,0.09,root,within plan,0.3807,0.9907,0.6100
r60c,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,typ,0.6493,1.5480,0.8987,0.772,-0.1267,0.090,0.729,0.17,root,within plan,0.5646,1.5126,0.9480
r60c,u_twiddle.u_table.u_macro,A,u_twiddle.u_table.u_macro/A_CLK,slow,0.9936,2.4647,1.4711,1.195,-0.2761,0.150,1.176,0.23,root,within plan,0.8945,2.4278,1.5333
