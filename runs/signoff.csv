name,figure,value
wetzlar_otas,bench_core_cycles_per_sample,128
wetzlar_otas,bench_workload_end_ns,603377
wetzlar_otas,bench_workload_start_ns,33574
wetzlar_otas,cell_area_um2,19038.2
wetzlar_otas,core_area_um2,71214.1
wetzlar_otas,die_area_um2,72403.4
wetzlar_otas,excepted_endpoints,2538
wetzlar_otas,exceptions,27
wetzlar_otas,hold_slack_ns,0.002501
wetzlar_otas,max_delays_ns,12.8235
wetzlar_otas,period_ns,0.941176
wetzlar_otas,power_mw,144.192
wetzlar_otas,setup_slack_ns,0.018674
wetzlar_otas,synth_cells,116571
wetzlar_otas,timed_endpoints,130503
wetzlar_otas,wire_length_um,931354
