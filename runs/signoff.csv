name,figure,value
blowhole_dem,bench_fifo_peak,195
blowhole_dem,bench_symbol_cycles,12699
blowhole_dem,cell_area_um2,704925
blowhole_dem,core_area_um2,2.86742e+06
blowhole_dem,die_area_um2,4.03741e+06
blowhole_dem,excepted_endpoints,0
blowhole_dem,exceptions,2
blowhole_dem,hold_slack_ns,0.119547
blowhole_dem,period_ns,10
blowhole_dem,power_mw,57.7593
blowhole_dem,setup_slack_ns,1.43826
blowhole_dem,synth_cells,43644
blowhole_dem,timed_endpoints,17048
blowhole_dem,wire_length_um,2.99279e+06
