name,figure,value
dscd,bench_decode_gpix_s,2.8448
dscd,cell_area_um2,24402.4
dscd,core_area_um2,73497.8
dscd,die_area_um2,74744.7
dscd,excepted_endpoints,6412
dscd,exceptions,33
dscd,hold_slack_ns,0.00847
dscd,max_delays_ns,12.9335
dscd,period_ns,1.25
dscd,power_mw,124.96
dscd,setup_slack_ns,0.052974
dscd,synth_cells,147522
dscd,timed_endpoints,165306
dscd,wire_length_um,1.32386e+06
