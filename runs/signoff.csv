name,figure,value
andradite_tmu,bench_claim_round_trip_cycles,3
andradite_tmu,bench_cycles,5995
andradite_tmu,bench_latency_cycles,12
andradite_tmu,bench_mbist_all_cycles,41116
andradite_tmu,bench_mbist_engines_cycles,804
andradite_tmu,bench_mbist_top_cycles,41116
andradite_tmu,bench_ops_per_kcycle,786
andradite_tmu,bench_peak_end_ns,6595
andradite_tmu,bench_peak_start_ns,4007
andradite_tmu,bench_stream_stall_cycles,0
andradite_tmu,cell_area_um2,6808.64
andradite_tmu,core_area_um2,78873.5
andradite_tmu,die_area_um2,80093.9
andradite_tmu,excepted_endpoints,13530
andradite_tmu,exceptions,36
andradite_tmu,hold_slack_ns,-0.000171
andradite_tmu,max_delays_ns,9.12
andradite_tmu,period_ns,1.12
andradite_tmu,power_mw,101.956
andradite_tmu,setup_slack_ns,0.014674
andradite_tmu,synth_cells,29352
andradite_tmu,timed_endpoints,76760
andradite_tmu,wire_length_um,693176
tmu_engine,bench_claim_round_trip_cycles,3
tmu_engine,bench_cycles,5995
tmu_engine,bench_latency_cycles,12
tmu_engine,bench_mbist_all_cycles,41116
tmu_engine,bench_mbist_engines_cycles,804
tmu_engine,bench_mbist_top_cycles,41116
tmu_engine,bench_ops_per_kcycle,786
tmu_engine,bench_peak_end_ns,6595
tmu_engine,bench_peak_start_ns,4007
tmu_engine,bench_stream_stall_cycles,0
tmu_engine,cell_area_um2,5122.39
tmu_engine,core_area_um2,7430.64
tmu_engine,die_area_um2,7847.39
tmu_engine,excepted_endpoints,2948
tmu_engine,exceptions,10
tmu_engine,hold_slack_ns,0.012291
tmu_engine,max_delays_ns,3
tmu_engine,period_ns,1.12
tmu_engine,power_mw,17.1831
tmu_engine,setup_slack_ns,0.008707
tmu_engine,synth_cells,24899
tmu_engine,timed_endpoints,51248
tmu_engine,wire_length_um,223975
