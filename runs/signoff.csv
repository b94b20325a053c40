name,figure,value
bmrx,bench_fec_gbps,60.73
bmrx,cell_area_um2,23539.2
bmrx,core_area_um2,65808.2
bmrx,die_area_um2,68052.8
bmrx,excepted_endpoints,22921
bmrx,exceptions,39
bmrx,hold_slack_ns,0.006558
bmrx,max_delays_ns,2.6075
bmrx,period_ns,1
bmrx,power_mw,111.97
bmrx,setup_slack_ns,0.023079
bmrx,synth_cells,148001
bmrx,timed_endpoints,102630
bmrx,wire_length_um,884623
