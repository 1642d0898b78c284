name,figure,value
blowhole_dem,bench_fifo_peak,195
blowhole_dem,bench_symbol_cycles,12699
blowhole_dem,cell_area_um2,694663
blowhole_dem,core_area_um2,2.86742e+06
blowhole_dem,die_area_um2,4.03741e+06
blowhole_dem,excepted_endpoints,0
blowhole_dem,exceptions,2
blowhole_dem,hold_slack_ns,0.118967
blowhole_dem,period_ns,10
blowhole_dem,power_mw,57.3397
blowhole_dem,setup_slack_ns,0.955441
blowhole_dem,synth_cells,43448
blowhole_dem,timed_endpoints,17056
blowhole_dem,wire_length_um,3.11369e+06
