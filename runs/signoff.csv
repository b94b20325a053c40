name,figure,value
bmrx,bench_fec_gbps,60.73
bmrx,cell_area_um2,23516.4
bmrx,core_area_um2,65808.2
bmrx,die_area_um2,68052.8
bmrx,excepted_endpoints,22962
bmrx,exceptions,39
bmrx,hold_slack_ns,0.006562
bmrx,max_delays_ns,2.6075
bmrx,period_ns,1
bmrx,power_mw,112.198
bmrx,setup_slack_ns,0.01973
bmrx,synth_cells,148816
bmrx,timed_endpoints,102492
bmrx,wire_length_um,894848
