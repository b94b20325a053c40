name,figure,value
bmrx,bench_fec_gbps,59.86
bmrx,cell_area_um2,23145.4
bmrx,core_area_um2,65808.2
bmrx,die_area_um2,68052.8
bmrx,excepted_endpoints,22662
bmrx,exceptions,35
bmrx,hold_slack_ns,0.007061
bmrx,max_delays_ns,2.6075
bmrx,period_ns,1
bmrx,power_mw,111.572
bmrx,setup_slack_ns,0.006342
bmrx,synth_cells,145544
bmrx,timed_endpoints,100540
bmrx,wire_length_um,873765
