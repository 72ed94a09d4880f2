name,figure,value
rimu_bpd,bench_decode_latency_cycles,2246
rimu_bpd,bench_iteration_cycles,160
rimu_bpd,bench_mbist_cycles,2727
rimu_bpd,bench_window_interval_cycles,2200
rimu_bpd,bench_workload_from_ns,67700
rimu_bpd,bench_workload_to_ns,73766
rimu_bpd,cell_area_um2,2202.48
rimu_bpd,core_area_um2,244887
rimu_bpd,die_area_um2,247161
rimu_bpd,excepted_endpoints,3964
rimu_bpd,exceptions,16
rimu_bpd,hold_slack_ns,0.012016
rimu_bpd,max_delays_ns,0.909
rimu_bpd,period_ns,0.909
rimu_bpd,power_mw,625.125
rimu_bpd,setup_slack_ns,0.026148
rimu_bpd,synth_cells,9788
rimu_bpd,timed_endpoints,30130
rimu_bpd,wire_length_um,170880
rimu_engine,bench_cycles,9264
rimu_engine,bench_workload_from_ns,334.9
rimu_engine,bench_workload_to_ns,8374.7
rimu_engine,cell_area_um2,9048.58
rimu_engine,core_area_um2,23311.2
rimu_engine,die_area_um2,23975.5
rimu_engine,excepted_endpoints,0
rimu_engine,exceptions,2
rimu_engine,hold_slack_ns,0.007497
rimu_engine,period_ns,0.909
rimu_engine,power_mw,77.3514
rimu_engine,setup_slack_ns,0
rimu_engine,synth_cells,50883
rimu_engine,timed_endpoints,104900
rimu_engine,wire_length_um,367040
