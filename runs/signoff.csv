name,figure,value
dscd,bench_decode_gpix_s,2.8448
dscd,cell_area_um2,23021.2
dscd,core_area_um2,73497.8
dscd,die_area_um2,74744.7
dscd,excepted_endpoints,6424
dscd,exceptions,33
dscd,hold_slack_ns,0.008513
dscd,max_delays_ns,12.9335
dscd,period_ns,1.25
dscd,power_mw,109.652
dscd,setup_slack_ns,0.099179
dscd,synth_cells,131736
dscd,timed_endpoints,160093
dscd,wire_length_um,1.42763e+06
