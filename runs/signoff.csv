name,figure,value
blowhole_dem,bench_fifo_peak,195
blowhole_dem,bench_symbol_cycles,12701
blowhole_dem,cell_area_um2,678266
blowhole_dem,core_area_um2,2.86742e+06
blowhole_dem,die_area_um2,4.03741e+06
blowhole_dem,excepted_endpoints,0
blowhole_dem,exceptions,2
blowhole_dem,hold_slack_ns,0.072353
blowhole_dem,period_ns,10
blowhole_dem,power_mw,13.7628
blowhole_dem,setup_slack_ns,1.27422
blowhole_dem,synth_cells,42019
blowhole_dem,timed_endpoints,16368
blowhole_dem,wire_length_um,2.63795e+06
