name,figure,value
dbf_slice,bench_array_lines,2
dbf_slice,bench_order1_unit_cycles,2513
dbf_slice,bench_order2_unit_cycles,2589
dbf_slice,bench_unit_cycles,2572
dbf_slice,cell_area_um2,24345.1
dbf_slice,core_area_um2,56035.7
dbf_slice,die_area_um2,57126
dbf_slice,excepted_endpoints,0
dbf_slice,exceptions,2
dbf_slice,hold_slack_ns,0.000645
dbf_slice,period_ns,0.8417
dbf_slice,power_mw,145.15
dbf_slice,setup_slack_ns,-0.04524
dbf_slice,synth_cells,143156
dbf_slice,timed_endpoints,91984
dbf_slice,unit_cycles_times_lines,5144
dbf_slice,wire_length_um,1.7458e+06
dbf_top,bench_array_lines,2
dbf_top,bench_unit_cycles,3095
dbf_top,cell_area_um2,5072.25
dbf_top,core_area_um2,538095
dbf_top,die_area_um2,541427
dbf_top,excepted_endpoints,38
dbf_top,exceptions,8
dbf_top,hold_slack_ns,-0.061586
dbf_top,max_delays_ns,0.8417
dbf_top,period_ns,0.8417
dbf_top,power_mw,14.8027
dbf_top,setup_slack_ns,-0.184202
dbf_top,synth_cells,15575
dbf_top,timed_endpoints,32778
dbf_top,unit_cycles_times_lines,6190
dbf_top,wire_length_um,724398
