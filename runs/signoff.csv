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
clampa_133,bench_bist_cycles,2570
clampa_133,bench_loop_latency_cycles,9
clampa_133,bench_samples_lost,0
clampa_133,bench_throughput_msps,50.018
clampa_133,bench_workload_end_ns,591862
clampa_133,bench_workload_start_ns,271830
clampa_133,cell_area_um2,820659
clampa_133,core_area_um2,1.85162e+06
clampa_133,die_area_um2,4.76494e+06
clampa_133,excepted_endpoints,15180
clampa_133,exceptions,24
clampa_133,hold_slack_ns,0.124886
clampa_133,max_delays_ns,45
clampa_133,period_ns,7.5
clampa_133,power_mw,17.5394
clampa_133,setup_slack_ns,0.639766
clampa_133,synth_cells,30698
clampa_133,timed_endpoints,45067
clampa_133,wire_length_um,2.72939e+06
clampa_150,bench_bist_cycles,2570
clampa_150,bench_loop_latency_cycles,10
clampa_150,bench_samples_lost,0
clampa_150,bench_throughput_msps,50.018
clampa_150,bench_workload_end_ns,591862
clampa_150,bench_workload_start_ns,271830
clampa_150,cell_area_um2,837545
clampa_150,core_area_um2,1.85162e+06
clampa_150,die_area_um2,4.76494e+06
clampa_150,excepted_endpoints,15296
clampa_150,exceptions,24
clampa_150,hold_slack_ns,0.112918
clampa_150,max_delays_ns,43.334
clampa_150,period_ns,6.667
clampa_150,power_mw,19.0582
clampa_150,setup_slack_ns,0.263319
clampa_150,synth_cells,30926
clampa_150,timed_endpoints,45238
clampa_150,wire_length_um,2.8352e+06
clampa_eco,bench_bist_cycles,2570
clampa_eco,bench_loop_latency_cycles,9
clampa_eco,bench_samples_lost,0
clampa_eco,bench_throughput_msps,50.018
clampa_eco,bench_workload_end_ns,591862
clampa_eco,bench_workload_start_ns,271830
clampa_eco,cell_area_um2,800580
clampa_eco,core_area_um2,1.85162e+06
clampa_eco,die_area_um2,4.76494e+06
clampa_eco,excepted_endpoints,15112
clampa_eco,exceptions,24
clampa_eco,hold_slack_ns,0.130126
clampa_eco,max_delays_ns,45
clampa_eco,period_ns,7.5
clampa_eco,power_mw,17.0293
clampa_eco,setup_slack_ns,0.60601
clampa_eco,synth_cells,30806
clampa_eco,timed_endpoints,44738
clampa_eco,wire_length_um,2.70632e+06
clampa_metal,bench_bist_cycles,2570
clampa_metal,bench_loop_latency_cycles,9
clampa_metal,bench_samples_lost,0
clampa_metal,bench_throughput_msps,50.018
clampa_metal,bench_workload_end_ns,591862
clampa_metal,bench_workload_start_ns,271830
clampa_metal,cell_area_um2,819673
clampa_metal,core_area_um2,1.85162e+06
clampa_metal,die_area_um2,4.76494e+06
clampa_metal,excepted_endpoints,15272
clampa_metal,exceptions,24
clampa_metal,hold_slack_ns,0.127285
clampa_metal,max_delays_ns,45
clampa_metal,period_ns,7.5
clampa_metal,power_mw,17.3458
clampa_metal,setup_slack_ns,0.603097
clampa_metal,synth_cells,30829
clampa_metal,timed_endpoints,45058
clampa_metal,wire_length_um,2.75809e+06
clampa_spare,bench_bist_cycles,2570
clampa_spare,bench_loop_latency_cycles,9
clampa_spare,bench_samples_lost,0
clampa_spare,bench_throughput_msps,50.018
clampa_spare,bench_workload_end_ns,591862
clampa_spare,bench_workload_start_ns,271830
clampa_spare,cell_area_um2,819673
clampa_spare,core_area_um2,1.85162e+06
clampa_spare,die_area_um2,4.76494e+06
clampa_spare,excepted_endpoints,15272
clampa_spare,exceptions,24
clampa_spare,hold_slack_ns,0.127285
clampa_spare,max_delays_ns,45
clampa_spare,period_ns,7.5
clampa_spare,power_mw,17.3425
clampa_spare,setup_slack_ns,0.615691
clampa_spare,synth_cells,30806
clampa_spare,timed_endpoints,45058
clampa_spare,wire_length_um,2.74873e+06
