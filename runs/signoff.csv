name,figure,value
dbf,bench_cycles,28683
dbf,bench_line_pass_max,113
dbf,bench_luma_per_cycle,2
dbf,bench_power_from_ns,5487.8
dbf,bench_power_to_ns,28923.1
dbf,cell_area_um2,26612.7
dbf,core_area_um2,68817.6
dbf,die_area_um2,71103.7
dbf,excepted_endpoints,2
dbf,exceptions,5
dbf,hold_slack_ns,0.006977
dbf,max_delays_ns,1
dbf,period_ns,1.176
dbf,power_mw,63.0415
dbf,setup_slack_ns,0.006489
dbf,synth_cells,127320
dbf,timed_endpoints,163873
dbf,wire_length_um,1.5661e+06
