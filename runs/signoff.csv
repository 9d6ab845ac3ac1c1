name,figure,value
wetzlar_otas,bench_core_cycles_per_sample,128
wetzlar_otas,bench_workload_end_ns,603377
wetzlar_otas,bench_workload_start_ns,33574
wetzlar_otas,cell_area_um2,19018.5
wetzlar_otas,core_area_um2,69425.5
wetzlar_otas,die_area_um2,70599.9
wetzlar_otas,excepted_endpoints,2538
wetzlar_otas,exceptions,27
wetzlar_otas,hold_slack_ns,0.004331
wetzlar_otas,max_delays_ns,12.8235
wetzlar_otas,period_ns,0.941176
wetzlar_otas,power_mw,144.646
wetzlar_otas,setup_slack_ns,0.022512
wetzlar_otas,synth_cells,116571
wetzlar_otas,timed_endpoints,130503
wetzlar_otas,wire_length_um,913311
