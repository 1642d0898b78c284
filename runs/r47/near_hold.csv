mode,clock,start,end,hold_fast_ns
func,clk,u_collar_fifo.bist_write$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_BIST_WEN,0.063
func,clk,u_collar_fifo.bist_read$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_BIST_REN,0.075
func,clk,u_estimator1.pilot_estimate[3]$_DFF_P_/Q,u_pilot_store.u_sram.u_macro/A_DIN[35],0.090
func,clk,u_collar_l0b0.bist_write_address[9]$_DFF_P_/Q,u_lane0.u_bank0.u_macro/B_BIST_ADDR[9],0.091
func,clk,u_reindex.map_sram_address[1]$_SDFFE_PP0P_/Q,u_reindex.map_hold[9]$_DFFE_PP_/SCD,0.095
func,clk,u_reindex.map_sram_address[1]$_SDFFE_PP0P_/Q,u_reindex.u_map.u_macro/A_ADDR[1],0.101
func,clk,u_fifo.write_data_q[30]$_DFF_P_/Q,u_combiner.combined_imag[3][12]$_DFF_P_/SCD,0.102
func,clk,u_collar_l1b0.bist_read$_SDFF_PP0_/Q,u_lane1.u_bank0.u_macro/A_BIST_REN,0.103
func,clk,u_input.beat_sample_q[50]$_DFF_P_/Q,u_combiner.lead_zeros[3][1]$_DFF_P_/SCD,0.104
func,clk,u_lane0.word1_product_q[2]$_DFF_P_/Q,u_lane0.u_bank1.u_macro/B_ADDR[2],0.104
func,clk,u_lane1.word1_product_q[3]$_DFF_P_/Q,u_combiner.combined_imag[1][10]$_DFF_P_/SCD,0.105
func,clk,u_lane1.bank0_capture_q[3]$_DFF_P_/Q,u_collar_l1b0.bist_write_address[0]$_DFF_P_/SCD,0.105
func,clk,u_combiner.fields[0][17]$_DFF_P_/Q,u_reindex.delay1_last$_DFF_P_/SCD,0.105
func,clk,u_fifo.write_q$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_WEN,0.105
func,clk,u_reindex.map_sram_write_data[15]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[15],0.106
func,clk,u_estimator0.window[1][2]$_DFFE_PP_/Q,u_reindex.sweep_bank0$_SDFFE_PP0P_/SCD,0.106
func,clk,u_lane1.word0_capture_q[6]$_DFF_P_/Q,u_lane0.word1_issue_q[7]$_DFF_P_/SCD,0.107
func,clk,scan_in[5],u_mbist.address_delay[1][8]$_DFF_P_/SCD,0.107
func,clk,u_collar_l0b0.bist_read$_SDFF_PP0_/Q,u_lane0.u_bank0.u_macro/A_BIST_REN,0.107
func,clk,u_fifo.write_data_q[29]$_DFF_P_/Q,u_combiner.combined_imag[0][12]$_DFF_P_/SCD,0.107
func,clk,u_fifo.address_q[4]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_ADDR[4],0.108
func,clk,u_fifo.count[0]$_SDFF_PP0_/Q,u_reindex.pilot_bin[2]$_SDFFE_PP0P_/SCD,0.108
func,clk,u_reindex.map_sram_write_data[0]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[0],0.108
func,clk,u_input.beat_sample_q[27]$_DFF_P_/Q,u_combiner.combined_real[2][9]$_DFF_P_/SCD,0.108
func,clk,u_lane1.sweep_bank_q[1]$_DFF_P_/Q,u_combiner.divisor[0][6]$_DFF_P_/SCD,0.109
func,clk,u_estimator0.window[1][16]$_DFFE_PP_/Q,u_reindex.reversed0[10]$_SDFFE_PP0P_/SCD,0.110
func,clk,u_lane1.imag_partial0_q[4]$_DFF_P_/Q,u_combiner.fields[3][7]$_DFF_P_/SCD,0.110
func,clk,u_collar_l0b1.bist_read_address[1]$_DFF_P_/Q,u_lane0.bank1_capture_q[18]$_DFF_P_/SCD,0.110
func,clk,s_axis_tdata[22],u_input.beat_sample_q[20]$_DFF_P_/D,0.110
func,clk,u_reindex.map_sram_write_data[4]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[4],0.110
func,clk,s_axis_tdata[28],u_input.beat_sample_q[26]$_DFF_P_/D,0.111
func,clk,u_fifo.address_q[3]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_ADDR[3],0.112
func,clk,u_combiner.fields[0][11]$_DFF_P_/Q,u_reindex.carrier_index[1]$_DFF_P_/SCD,0.112
func,clk,u_sequencer.scale_queue[15]$_DFFE_PP_/Q,u_sequencer.ctx_scale[1]$_DFFE_PP_/SCD,0.112
func,clk,u_sequencer.scale_queue[3]$_DFFE_PP_/Q,u_sequencer.ctx_seg_carriers[4]$_SDFFE_PP1P_/SCD,0.112
func,clk,u_lane1.imag_partial0_q[5]$_DFF_P_/Q,u_combiner.csi_field[3][10]$_DFF_P_/SCD,0.113
func,clk,u_lane1.imag_partial1_q[4]$_DFF_P_/Q,u_combiner.fields[4][7]$_DFF_P_/SCD,0.113
func,clk,u_collar_twiddle.bist_read_address[6]$_DFF_P_/Q,u_twiddle.u_table.u_macro/A_BIST_ADDR[6],0.114
func,clk,u_sequencer.remaining[10]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[9]$_DFF_P_/SCD,0.114
func,clk,u_reindex.map_sram_write_data[14]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[14],0.114
func,clk,u_estimator1.sample[1]$_DFF_P_/Q,u_combiner.dot_imag1[32]$_DFF_P_/SCD,0.114
func,clk,u_lane1.captured_q$_SDFF_PP0_/Q,u_combiner.divisor[1][9]$_DFF_P_/SCD,0.115
func,clk,u_estimator0.coefficient[0][5]$_DFF_P_/Q,u_reindex.delay2_last$_DFF_P_/SCD,0.115
func,clk,u_collar_l1b0.bist_read$_SDFF_PP0_/Q,u_lane1.u_bank0.u_macro/A_BIST_MEN,0.115
func,clk,u_sequencer.remaining[9]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[8]$_DFF_P_/SCD,0.116
func,clk,u_sequencer.remaining[1]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[5]$_DFF_P_/SCD,0.116
func,clk,u_lane1.word0_product_q[8]$_DFF_P_/Q,u_lane0.word1_issue_q[6]$_DFF_P_/SCD,0.117
func,clk,u_fifo.read_pointer[8]$_SDFF_PP0_/Q,u_combiner.power0[8]$_DFF_P_/SCD,0.117
func,clk,u_reindex.map_sram_write_data[2]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[2],0.117
func,clk,s_axis_tdata[35],u_input.beat_sample_q[31]$_DFF_P_/D,0.117
func,clk,u_lane1.word0_product_q[1]$_DFF_P_/Q,u_combiner.dot_imag1[2]$_DFF_P_/SCD,0.117
func,clk,u_lane1.word0_issue_q[0]$_DFF_P_/Q,u_lane0.word0_issue_q[0]$_DFF_P_/SCD,0.117
func,clk,u_lane1.sweep_bank_q[0]$_DFF_P_/Q,u_combiner.dot_real1[11]$_DFF_P_/SCD,0.118
func,clk,u_reindex.map_sram_write_data[5]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[5],0.118
func,clk,u_lane1.word0_issue_q[1]$_DFF_P_/Q,u_lane0.word0_issue_q[1]$_DFF_P_/SCD,0.118
func,clk,u_lane1.word0_issue_q[6]$_DFF_P_/Q,u_lane0.word1_issue_q[9]$_DFF_P_/SCD,0.118
func,clk,u_collar_l0b0.bist_read$_SDFF_PP0_/Q,u_lane0.u_bank0.u_macro/A_BIST_MEN,0.118
func,clk,u_lane1.word1_product_q[8]$_DFF_P_/Q,u_combiner.combined_imag[0][6]$_DFF_P_/SCD,0.119
func,clk,u_sequencer.remaining[0]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[6]$_DFF_P_/SCD,0.119
func,clk,u_reindex.map_sram_write$_SDFF_PP0_/Q,u_reindex.u_map.u_macro/A_REN,0.119
func,clk,u_lane1.word0_capture_q[4]$_DFF_P_/Q,u_lane0.word1_issue_q[1]$_DFF_P_/SCD,0.119
func,clk,u_sequencer.butterfly_previous[5]$_DFFE_PP_/Q,u_lane0.word0_issue_q[9]$_DFF_P_/SCD,0.119
func,clk,u_sequencer.scale_queue[9]$_DFFE_PP_/Q,u_reindex.carrier_class[2]$_DFF_P_/SCD,0.120
func,clk,u_lane0.word1_capture_q[1]$_DFF_P_/Q,u_sequencer.load_last_index[4]$_SDFFE_PP1P_/SCD,0.120
func,clk,s_axis_tdata[32],u_input.beat_sample_q[28]$_DFF_P_/D,0.120
func,clk,u_fifo.address_q[5]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_ADDR[5],0.120
func,clk,u_lane1.valid_capture_q$_SDFF_PP0_/Q,u_reindex.reversed1[8]$_SDFFE_PP0P_/SCD,0.120
func,clk,u_sequencer.in_flight[1]$_SDFF_PP0_/Q,u_estimator0.sum_real[7]$_DFF_P_/SCD,0.120
func,clk,u_combiner.fields[2][1]$_DFF_P_/Q,u_reindex.carrier_pilot$_DFF_P_/SCD,0.120
func,clk,u_fifo.write_data_q[56]$_DFF_P_/Q,u_combiner.divisor[0][3]$_DFF_P_/SCD,0.121
func,clk,u_combiner.valid[2]$_SDFF_PP0_/Q,u_reindex.last_carrier[5]$_SDFFE_PP0P_/SCD,0.121
func,clk,u_lane0.word1_product_q[1]$_DFF_P_/Q,u_sequencer.load_last_index[5]$_SDFFE_PP1P_/SCD,0.121
func,clk,s_axis_tdata[23],u_input.beat_sample_q[21]$_DFF_P_/D,0.121
func,clk,u_lane1.word0_capture_q[7]$_DFF_P_/Q,u_lane0.word0_issue_q[8]$_DFF_P_/SCD,0.121
func,clk,s_axis_tdata[25],u_input.beat_sample_q[23]$_DFF_P_/D,0.122
func,clk,u_fifo.write_data_q[30]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_DIN[30],0.122
func,clk,u_lane1.real_partial1_q[10]$_DFF_P_/Q,u_combiner.csi_field[3][7]$_DFF_P_/SCD,0.122
func,clk,u_pilot_store.window_refreshed[0]$_SDFFE_PP0P_/Q,u_reindex.store_address[3]$_SDFFE_PP0P_/SCD,0.122
func,clk,u_estimator1.pilot_estimate[29]$_DFF_P_/Q,u_pilot_store.u_sram.u_macro/A_DIN[61],0.122
func,clk,u_sequencer.scale_queue[19]$_DFFE_PP_/Q,u_input.entry0_q[29]$_DFFE_PP_/SCD,0.122
func,clk,u_sequencer.load_index[9]$_SDFF_PP0_/Q,u_sequencer.load_last_index[0]$_SDFFE_PP1P_/SCD,0.122
func,clk,u_reindex.map_sram_write_data[6]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[6],0.122
func,clk,u_lane0.upper_product_q[0]$_DFF_P_/Q,u_lane0.u_bank1.u_macro/B_DIN[0],0.122
func,clk,u_sequencer.butterfly_last[3]$_DFFE_PP_/Q,u_lane0.word1_capture_q[1]$_DFF_P_/SCD,0.122
func,clk,u_pilot_store.read_delay$_SDFF_PP0_/Q,u_reindex.store_next3[3]$_SDFFE_PP0P_/SCD,0.123
func,clk,u_collar_l0b1.bist_read$_SDFF_PP0_/Q,u_lane0.u_bank1.u_macro/A_BIST_REN,0.123
func,clk,u_collar_twiddle.bist_read_address[7]$_DFF_P_/Q,u_twiddle.u_table.u_macro/A_BIST_ADDR[7],0.123
func,clk,u_lane1.imag_partial1_q[8]$_DFF_P_/Q,u_combiner.csi_field[4][2]$_DFF_P_/SCD,0.123
func,clk,u_collar_twiddle.bist_read_address[3]$_DFF_P_/Q,u_twiddle.u_table.u_macro/A_BIST_ADDR[3],0.123
func,clk,reset_history[1]$_DFF_P_/Q,u_sequencer.twiddle_step[0]$_DFFE_PP_/SCD,0.123
func,clk,u_lane1.word0_issue_q[2]$_DFF_P_/Q,u_lane0.word0_issue_q[2]$_DFF_P_/SCD,0.123
func,clk,u_pilot_store.data_refreshed$_SDFF_PP0_/Q,u_reindex.store_address[1]$_SDFFE_PP0P_/SCD,0.123
func,clk,u_lane1.word0_capture_q[2]$_DFF_P_/Q,u_sequencer.low_mask[9]$_DFFE_PP_/SCD,0.124
func,clk,u_lane1.sweep_data[30]$_DFF_P_/Q,u_estimator1.sample[29]$_DFF_P_/SCD,0.124
func,clk,u_estimator0.window[1][15]$_DFFE_PP_/Q,u_reindex.reversed1[2]$_SDFFE_PP0P_/SCD,0.124
func,clk,u_sequencer.scale_queue[18]$_DFFE_PP_/Q,u_sequencer.ctx_scale[0]$_DFFE_PP_/SCD,0.124
func,clk,u_reindex.carrier_index[5]$_DFF_P_/Q,u_combiner.fields[4][4]$_DFF_P_/SCD,0.124
func,clk,u_fifo.enable_q$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_MEN,0.124
func,clk,u_lane1.imag_partial1_q[6]$_DFF_P_/Q,u_combiner.fields[2][7]$_DFF_P_/SCD,0.125
func,clk,u_collar_l1b0.bist_write$_SDFF_PP0_/Q,u_lane1.u_bank0.u_macro/B_BIST_MEN,0.125
func,clk,u_estimator1.sample[5]$_DFF_P_/Q,u_combiner.dot_real1[23]$_DFF_P_/SCD,0.125
func,clk,u_estimator1.pilot_estimate[22]$_DFF_P_/Q,u_pilot_store.u_sram.u_macro/A_DIN[54],0.125
func,clk,u_lane1.word1_issue_q[4]$_DFF_P_/Q,u_sequencer.pass_valid[2]$_SDFFE_PP0P_/SCD,0.125
func,s_axil_aclk,s_axil_wdata[2],u_axil.data_q[2]$_DFFE_PP_/D,0.096
func,s_axil_aclk,s_axil_araddr[1],u_axil.address_q[1]$_DFFE_PP_/D,0.103
func,s_axil_aclk,s_axil_wdata[1],u_axil.data_q[1]$_DFFE_PP_/D,0.104
func,s_axil_aclk,s_axil_araddr[0],u_axil.address_q[0]$_DFFE_PP_/D,0.106
func,s_axil_aclk,s_axil_wdata[0],u_axil.data_q[0]$_DFFE_PP_/D,0.107
func,s_axil_aclk,s_axil_wdata[8],u_axil.data_q[8]$_DFFE_PP_/D,0.108
func,s_axil_aclk,s_axil_wdata[10],u_axil.data_q[10]$_DFFE_PP_/D,0.109
func,s_axil_aclk,s_axil_aresetn,u_axil.cut$_SDFFE_PP0P_/D,0.110
func,s_axil_aclk,scan_in[6],u_axil.s_axil_bresp[0]$_SDFFE_PP0P_/SCD,0.114
func,s_axil_aclk,s_axil_wdata[7],u_axil.data_q[7]$_DFFE_PP_/D,0.114
func,s_axil_aclk,s_axil_wdata[5],u_axil.data_q[5]$_DFFE_PP_/D,0.114
func,s_axil_aclk,s_axil_wdata[17],u_axil.data_q[17]$_DFFE_PP_/D,0.115
func,s_axil_aclk,s_axil_wdata[22],u_axil.data_q[22]$_DFFE_PP_/D,0.116
func,s_axil_aclk,s_axil_wdata[4],u_axil.data_q[4]$_DFFE_PP_/D,0.117
func,s_axil_aclk,s_axil_wdata[3],u_axil.data_q[3]$_DFFE_PP_/D,0.120
func,s_axil_aclk,s_axil_wdata[9],u_axil.data_q[9]$_DFFE_PP_/D,0.120
func,s_axil_aclk,s_axil_wdata[13],u_axil.data_q[13]$_DFFE_PP_/D,0.121
func,s_axil_aclk,s_axil_wdata[27],u_axil.data_q[27]$_DFFE_PP_/D,0.122
func,s_axil_aclk,s_axil_arvalid,u_axil.address_q[13]$_DFFE_PP_/D,0.122
func,s_axil_aclk,s_axil_wdata[26],u_axil.data_q[26]$_DFFE_PP_/D,0.124
shift,clk,u_collar_fifo.bist_write$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_BIST_WEN,0.063
shift,clk,u_collar_fifo.bist_read$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_BIST_REN,0.075
shift,clk,u_estimator1.pilot_estimate[3]$_DFF_P_/Q,u_pilot_store.u_sram.u_macro/A_DIN[35],0.090
shift,clk,u_collar_l0b0.bist_write_address[9]$_DFF_P_/Q,u_lane0.u_bank0.u_macro/B_BIST_ADDR[9],0.091
shift,clk,u_reindex.map_sram_address[1]$_SDFFE_PP0P_/Q,u_reindex.map_hold[9]$_DFFE_PP_/SCD,0.095
shift,clk,u_reindex.map_sram_address[1]$_SDFFE_PP0P_/Q,u_reindex.u_map.u_macro/A_ADDR[1],0.101
shift,clk,u_fifo.write_data_q[30]$_DFF_P_/Q,u_combiner.combined_imag[3][12]$_DFF_P_/SCD,0.102
shift,clk,u_collar_l1b0.bist_read$_SDFF_PP0_/Q,u_lane1.u_bank0.u_macro/A_BIST_REN,0.103
shift,clk,u_input.beat_sample_q[50]$_DFF_P_/Q,u_combiner.lead_zeros[3][1]$_DFF_P_/SCD,0.104
shift,clk,u_lane0.word1_product_q[2]$_DFF_P_/Q,u_lane0.u_bank1.u_macro/B_ADDR[2],0.104
shift,clk,u_lane1.word1_product_q[3]$_DFF_P_/Q,u_combiner.combined_imag[1][10]$_DFF_P_/SCD,0.105
shift,clk,u_lane1.bank0_capture_q[3]$_DFF_P_/Q,u_collar_l1b0.bist_write_address[0]$_DFF_P_/SCD,0.105
shift,clk,u_combiner.fields[0][17]$_DFF_P_/Q,u_reindex.delay1_last$_DFF_P_/SCD,0.105
shift,clk,u_fifo.write_q$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_WEN,0.105
shift,clk,u_estimator0.window[1][2]$_DFFE_PP_/Q,u_reindex.sweep_bank0$_SDFFE_PP0P_/SCD,0.106
shift,clk,u_reindex.map_sram_write_data[15]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[15],0.106
shift,clk,u_lane1.word0_capture_q[6]$_DFF_P_/Q,u_lane0.word1_issue_q[7]$_DFF_P_/SCD,0.107
shift,clk,u_collar_l0b0.bist_read$_SDFF_PP0_/Q,u_lane0.u_bank0.u_macro/A_BIST_REN,0.107
shift,clk,scan_in[5],u_mbist.address_delay[1][8]$_DFF_P_/SCD,0.107
shift,clk,u_fifo.write_data_q[29]$_DFF_P_/Q,u_combiner.combined_imag[0][12]$_DFF_P_/SCD,0.107
shift,clk,u_fifo.address_q[4]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_ADDR[4],0.108
shift,clk,u_fifo.count[0]$_SDFF_PP0_/Q,u_reindex.pilot_bin[2]$_SDFFE_PP0P_/SCD,0.108
shift,clk,u_input.beat_sample_q[27]$_DFF_P_/Q,u_combiner.combined_real[2][9]$_DFF_P_/SCD,0.108
shift,clk,u_reindex.map_sram_write_data[0]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[0],0.108
shift,clk,u_lane1.sweep_bank_q[1]$_DFF_P_/Q,u_combiner.divisor[0][6]$_DFF_P_/SCD,0.109
shift,clk,u_estimator0.window[1][16]$_DFFE_PP_/Q,u_reindex.reversed0[10]$_SDFFE_PP0P_/SCD,0.110
shift,clk,u_lane1.imag_partial0_q[4]$_DFF_P_/Q,u_combiner.fields[3][7]$_DFF_P_/SCD,0.110
shift,clk,u_collar_l0b1.bist_read_address[1]$_DFF_P_/Q,u_lane0.bank1_capture_q[18]$_DFF_P_/SCD,0.110
shift,clk,s_axis_tdata[22],u_input.beat_sample_q[20]$_DFF_P_/D,0.110
shift,clk,u_reindex.map_sram_write_data[4]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[4],0.110
shift,clk,s_axis_tdata[28],u_input.beat_sample_q[26]$_DFF_P_/D,0.111
shift,clk,u_fifo.address_q[3]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_ADDR[3],0.112
shift,clk,u_combiner.fields[0][11]$_DFF_P_/Q,u_reindex.carrier_index[1]$_DFF_P_/SCD,0.112
shift,clk,u_sequencer.scale_queue[15]$_DFFE_PP_/Q,u_sequencer.ctx_scale[1]$_DFFE_PP_/SCD,0.112
shift,clk,u_sequencer.scale_queue[3]$_DFFE_PP_/Q,u_sequencer.ctx_seg_carriers[4]$_SDFFE_PP1P_/SCD,0.112
shift,clk,u_lane1.imag_partial0_q[5]$_DFF_P_/Q,u_combiner.csi_field[3][10]$_DFF_P_/SCD,0.113
shift,clk,u_lane1.imag_partial1_q[4]$_DFF_P_/Q,u_combiner.fields[4][7]$_DFF_P_/SCD,0.113
shift,clk,u_collar_twiddle.bist_read_address[6]$_DFF_P_/Q,u_twiddle.u_table.u_macro/A_BIST_ADDR[6],0.114
shift,clk,u_sequencer.remaining[10]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[9]$_DFF_P_/SCD,0.114
shift,clk,u_reindex.map_sram_write_data[14]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[14],0.114
shift,clk,u_estimator1.sample[1]$_DFF_P_/Q,u_combiner.dot_imag1[32]$_DFF_P_/SCD,0.114
shift,clk,u_lane1.captured_q$_SDFF_PP0_/Q,u_combiner.divisor[1][9]$_DFF_P_/SCD,0.115
shift,clk,u_estimator0.coefficient[0][5]$_DFF_P_/Q,u_reindex.delay2_last$_DFF_P_/SCD,0.115
shift,clk,u_collar_l1b0.bist_read$_SDFF_PP0_/Q,u_lane1.u_bank0.u_macro/A_BIST_MEN,0.115
shift,clk,u_sequencer.remaining[9]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[8]$_DFF_P_/SCD,0.116
shift,clk,u_sequencer.remaining[1]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[5]$_DFF_P_/SCD,0.116
shift,clk,u_lane1.word0_product_q[8]$_DFF_P_/Q,u_lane0.word1_issue_q[6]$_DFF_P_/SCD,0.117
shift,clk,u_fifo.read_pointer[8]$_SDFF_PP0_/Q,u_combiner.power0[8]$_DFF_P_/SCD,0.117
shift,clk,u_reindex.map_sram_write_data[2]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[2],0.117
shift,clk,s_axis_tdata[35],u_input.beat_sample_q[31]$_DFF_P_/D,0.117
shift,clk,u_lane1.word0_issue_q[0]$_DFF_P_/Q,u_lane0.word0_issue_q[0]$_DFF_P_/SCD,0.117
shift,clk,u_lane1.word0_product_q[1]$_DFF_P_/Q,u_combiner.dot_imag1[2]$_DFF_P_/SCD,0.117
shift,clk,u_lane1.sweep_bank_q[0]$_DFF_P_/Q,u_combiner.dot_real1[11]$_DFF_P_/SCD,0.118
shift,clk,u_reindex.map_sram_write_data[5]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[5],0.118
shift,clk,u_lane1.word0_issue_q[1]$_DFF_P_/Q,u_lane0.word0_issue_q[1]$_DFF_P_/SCD,0.118
shift,clk,u_lane1.word0_issue_q[6]$_DFF_P_/Q,u_lane0.word1_issue_q[9]$_DFF_P_/SCD,0.118
shift,clk,u_collar_l0b0.bist_read$_SDFF_PP0_/Q,u_lane0.u_bank0.u_macro/A_BIST_MEN,0.118
shift,clk,u_lane1.word1_product_q[8]$_DFF_P_/Q,u_combiner.combined_imag[0][6]$_DFF_P_/SCD,0.119
shift,clk,u_sequencer.remaining[0]$_SDFFE_PP0P_/Q,u_estimator0.sum_real[6]$_DFF_P_/SCD,0.119
shift,clk,u_reindex.map_sram_write$_SDFF_PP0_/Q,u_reindex.u_map.u_macro/A_REN,0.119
shift,clk,u_lane1.word0_capture_q[4]$_DFF_P_/Q,u_lane0.word1_issue_q[1]$_DFF_P_/SCD,0.119
shift,clk,u_sequencer.butterfly_previous[5]$_DFFE_PP_/Q,u_lane0.word0_issue_q[9]$_DFF_P_/SCD,0.119
shift,clk,u_lane0.word1_capture_q[1]$_DFF_P_/Q,u_sequencer.load_last_index[4]$_SDFFE_PP1P_/SCD,0.120
shift,clk,u_sequencer.scale_queue[9]$_DFFE_PP_/Q,u_reindex.carrier_class[2]$_DFF_P_/SCD,0.120
shift,clk,s_axis_tdata[32],u_input.beat_sample_q[28]$_DFF_P_/D,0.120
shift,clk,u_fifo.address_q[5]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_ADDR[5],0.120
shift,clk,u_lane1.valid_capture_q$_SDFF_PP0_/Q,u_reindex.reversed1[8]$_SDFFE_PP0P_/SCD,0.120
shift,clk,u_sequencer.in_flight[1]$_SDFF_PP0_/Q,u_estimator0.sum_real[7]$_DFF_P_/SCD,0.120
shift,clk,u_combiner.fields[2][1]$_DFF_P_/Q,u_reindex.carrier_pilot$_DFF_P_/SCD,0.120
shift,clk,u_fifo.write_data_q[56]$_DFF_P_/Q,u_combiner.divisor[0][3]$_DFF_P_/SCD,0.121
shift,clk,u_combiner.valid[2]$_SDFF_PP0_/Q,u_reindex.last_carrier[5]$_SDFFE_PP0P_/SCD,0.121
shift,clk,u_lane0.word1_product_q[1]$_DFF_P_/Q,u_sequencer.load_last_index[5]$_SDFFE_PP1P_/SCD,0.121
shift,clk,s_axis_tdata[23],u_input.beat_sample_q[21]$_DFF_P_/D,0.121
shift,clk,u_lane1.word0_capture_q[7]$_DFF_P_/Q,u_lane0.word0_issue_q[8]$_DFF_P_/SCD,0.121
shift,clk,s_axis_tdata[25],u_input.beat_sample_q[23]$_DFF_P_/D,0.122
shift,clk,u_fifo.write_data_q[30]$_DFF_P_/Q,u_fifo.u_sram.u_macro/A_DIN[30],0.122
shift,clk,u_pilot_store.window_refreshed[0]$_SDFFE_PP0P_/Q,u_reindex.store_address[3]$_SDFFE_PP0P_/SCD,0.122
shift,clk,u_lane1.real_partial1_q[10]$_DFF_P_/Q,u_combiner.csi_field[3][7]$_DFF_P_/SCD,0.122
shift,clk,u_estimator1.pilot_estimate[29]$_DFF_P_/Q,u_pilot_store.u_sram.u_macro/A_DIN[61],0.122
shift,clk,u_sequencer.scale_queue[19]$_DFFE_PP_/Q,u_input.entry0_q[29]$_DFFE_PP_/SCD,0.122
shift,clk,u_sequencer.load_index[9]$_SDFF_PP0_/Q,u_sequencer.load_last_index[0]$_SDFFE_PP1P_/SCD,0.122
shift,clk,u_sequencer.butterfly_last[3]$_DFFE_PP_/Q,u_lane0.word1_capture_q[1]$_DFF_P_/SCD,0.122
shift,clk,u_reindex.map_sram_write_data[6]$_DFF_P_/Q,u_reindex.u_map.u_macro/A_DIN[6],0.122
shift,clk,u_lane0.upper_product_q[0]$_DFF_P_/Q,u_lane0.u_bank1.u_macro/B_DIN[0],0.122
shift,clk,u_pilot_store.read_delay$_SDFF_PP0_/Q,u_reindex.store_next3[3]$_SDFFE_PP0P_/SCD,0.123
shift,clk,u_collar_l0b1.bist_read$_SDFF_PP0_/Q,u_lane0.u_bank1.u_macro/A_BIST_REN,0.123
shift,clk,u_lane1.imag_partial1_q[8]$_DFF_P_/Q,u_combiner.csi_field[4][2]$_DFF_P_/SCD,0.123
shift,clk,u_collar_twiddle.bist_read_address[7]$_DFF_P_/Q,u_twiddle.u_table.u_macro/A_BIST_ADDR[7],0.123
shift,clk,reset_history[1]$_DFF_P_/Q,u_sequencer.twiddle_step[0]$_DFFE_PP_/SCD,0.123
shift,clk,u_collar_twiddle.bist_read_address[3]$_DFF_P_/Q,u_twiddle.u_table.u_macro/A_BIST_ADDR[3],0.123
shift,clk,u_lane1.word0_issue_q[2]$_DFF_P_/Q,u_lane0.word0_issue_q[2]$_DFF_P_/SCD,0.123
shift,clk,u_pilot_store.data_refreshed$_SDFF_PP0_/Q,u_reindex.store_address[1]$_SDFFE_PP0P_/SCD,0.123
shift,clk,u_lane1.word0_capture_q[2]$_DFF_P_/Q,u_sequencer.low_mask[9]$_DFFE_PP_/SCD,0.124
shift,clk,u_lane1.sweep_data[30]$_DFF_P_/Q,u_estimator1.sample[29]$_DFF_P_/SCD,0.124
shift,clk,u_estimator0.window[1][15]$_DFFE_PP_/Q,u_reindex.reversed1[2]$_SDFFE_PP0P_/SCD,0.124
shift,clk,u_sequencer.scale_queue[18]$_DFFE_PP_/Q,u_sequencer.ctx_scale[0]$_DFFE_PP_/SCD,0.124
shift,clk,u_reindex.carrier_index[5]$_DFF_P_/Q,u_combiner.fields[4][4]$_DFF_P_/SCD,0.124
shift,clk,u_fifo.enable_q$_SDFF_PP0_/Q,u_fifo.u_sram.u_macro/A_MEN,0.124
shift,clk,u_lane1.imag_partial1_q[6]$_DFF_P_/Q,u_combiner.fields[2][7]$_DFF_P_/SCD,0.125
shift,clk,u_collar_l1b0.bist_write$_SDFF_PP0_/Q,u_lane1.u_bank0.u_macro/B_BIST_MEN,0.125
shift,clk,u_estimator1.sample[5]$_DFF_P_/Q,u_combiner.dot_real1[23]$_DFF_P_/SCD,0.125
shift,clk,u_estimator1.pilot_estimate[22]$_DFF_P_/Q,u_pilot_store.u_sram.u_macro/A_DIN[54],0.125
shift,clk,u_lane1.word1_issue_q[4]$_DFF_P_/Q,u_sequencer.pass_valid[2]$_SDFFE_PP0P_/SCD,0.125
shift,s_axil_aclk,s_axil_wdata[2],u_axil.data_q[2]$_DFFE_PP_/D,0.096
shift,s_axil_aclk,s_axil_araddr[1],u_axil.address_q[1]$_DFFE_PP_/D,0.103
shift,s_axil_aclk,s_axil_wdata[1],u_axil.data_q[1]$_DFFE_PP_/D,0.104
shift,s_axil_aclk,s_axil_araddr[0],u_axil.address_q[0]$_DFFE_PP_/D,0.106
shift,s_axil_aclk,s_axil_wdata[0],u_axil.data_q[0]$_DFFE_PP_/D,0.107
shift,s_axil_aclk,s_axil_wdata[8],u_axil.data_q[8]$_DFFE_PP_/D,0.108
shift,s_axil_aclk,s_axil_wdata[10],u_axil.data_q[10]$_DFFE_PP_/D,0.109
shift,s_axil_aclk,s_axil_aresetn,u_axil.cut$_SDFFE_PP0P_/D,0.110
shift,s_axil_aclk,scan_in[6],u_axil.s_axil_bresp[0]$_SDFFE_PP0P_/SCD,0.114
shift,s_axil_aclk,s_axil_wdata[7],u_axil.data_q[7]$_DFFE_PP_/D,0.114
shift,s_axil_aclk,s_axil_wdata[5],u_axil.data_q[5]$_DFFE_PP_/D,0.114
shift,s_axil_aclk,s_axil_wdata[17],u_axil.data_q[17]$_DFFE_PP_/D,0.115
shift,s_axil_aclk,s_axil_wdata[22],u_axil.data_q[22]$_DFFE_PP_/D,0.116
shift,s_axil_aclk,s_axil_wdata[4],u_axil.data_q[4]$_DFFE_PP_/D,0.117
shift,s_axil_aclk,s_axil_wdata[3],u_axil.data_q[3]$_DFFE_PP_/D,0.120
shift,s_axil_aclk,s_axil_wdata[9],u_axil.data_q[9]$_DFFE_PP_/D,0.120
shift,s_axil_aclk,s_axil_wdata[13],u_axil.data_q[13]$_DFFE_PP_/D,0.121
shift,s_axil_aclk,s_axil_wdata[27],u_axil.data_q[27]$_DFFE_PP_/D,0.122
shift,s_axil_aclk,s_axil_arvalid,u_axil.address_q[13]$_DFFE_PP_/D,0.122
shift,s_axil_aclk,s_axil_wdata[26],u_axil.data_q[26]$_DFFE_PP_/D,0.124
