name,figure,value
clampa,bench_bist_cycles,2570
clampa,bench_loop_latency_cycles,13
clampa,bench_samples_lost,0
clampa,bench_throughput_msps,50.002
clampa,bench_workload_end_ns,430346
clampa,bench_workload_start_ns,72310
clampa,cell_area_um2,844982
clampa,core_area_um2,1.85162e+06
clampa,die_area_um2,4.76494e+06
clampa,excepted_endpoints,15136
clampa,exceptions,24
clampa,hold_slack_ns,0.109683
clampa,max_delays_ns,45
clampa,period_ns,7.5
clampa,power_mw,17.9032
clampa,setup_slack_ns,0.037549
clampa,synth_cells,30444
clampa,timed_endpoints,45153
clampa,wire_length_um,2.77203e+06
