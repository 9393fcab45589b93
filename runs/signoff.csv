name,figure,value
vce_top,bench_cycles,4024
vce_top,bench_pixels_per_cycle,4
vce_top,bench_workload_end_ns,49302.2
vce_top,bench_workload_start_ns,539.385
vce_top,cell_area_um2,971468
vce_top,core_area_um2,8.19162e+06
vce_top,die_area_um2,8.31759e+06
vce_top,excepted_endpoints,3054
vce_top,exceptions,10
vce_top,hold_slack_ns,0.057414
vce_top,max_delays_ns,56.363
vce_top,period_ns,12.121
vce_top,power_mw,228.654
vce_top,setup_slack_ns,0.17403
vce_top,synth_cells,86192
vce_top,timed_endpoints,42913
vce_top,wire_length_um,6.46404e+06
