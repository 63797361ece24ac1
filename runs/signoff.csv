name,figure,value
dscd,bench_decode_gpix_s,2.8448
dscd,cell_area_um2,22314.9
dscd,core_area_um2,73497.8
dscd,die_area_um2,74744.7
dscd,excepted_endpoints,6416
dscd,exceptions,33
dscd,hold_slack_ns,0.005795
dscd,max_delays_ns,12.9335
dscd,period_ns,1.25
dscd,power_mw,109.091
dscd,setup_slack_ns,0.073561
dscd,synth_cells,128334
dscd,timed_endpoints,158386
dscd,wire_length_um,1.40431e+06
