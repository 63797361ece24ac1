name,figure,value
dscd,bench_decode_gpix_s,2.8448
dscd,cell_area_um2,22613.2
dscd,core_area_um2,73497.8
dscd,die_area_um2,74744.7
dscd,excepted_endpoints,6416
dscd,exceptions,33
dscd,hold_slack_ns,0.011546
dscd,max_delays_ns,12.9335
dscd,period_ns,1.25
dscd,power_mw,109.341
dscd,setup_slack_ns,0.073095
dscd,synth_cells,130644
dscd,timed_endpoints,159271
dscd,wire_length_um,1.42708e+06
