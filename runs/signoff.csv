name,figure,value
clampa,bench_bist_cycles,2570
clampa,bench_loop_latency_cycles,9
clampa,bench_samples_lost,0
clampa,bench_throughput_msps,50.018
clampa,bench_workload_end_ns,591862
clampa,bench_workload_start_ns,271830
clampa,cell_area_um2,800241
clampa,core_area_um2,1.85162e+06
clampa,die_area_um2,4.76494e+06
clampa,excepted_endpoints,15108
clampa,exceptions,24
clampa,hold_slack_ns,0.130126
clampa,max_delays_ns,45
clampa,period_ns,7.5
clampa,power_mw,17.0186
clampa,setup_slack_ns,0.592769
clampa,synth_cells,30747
clampa,timed_endpoints,44726
clampa,wire_length_um,2.69829e+06
