name,figure,value
sue_bank,bench_cycles,4703
sue_bank,bench_idle_end_ns,2461.07
sue_bank,bench_idle_start_ns,109.074
sue_bank,bench_pairs_per_kcycle,8000
sue_bank,bench_updates_per_kcycle,8000
sue_bank,bench_workload_end_ns,2488.12
sue_bank,bench_workload_start_ns,724.122
sue_bank,cell_area_um2,2412.58
sue_bank,core_area_um2,10082.4
sue_bank,die_area_um2,10281.1
sue_bank,excepted_endpoints,0
sue_bank,exceptions,2
sue_bank,hold_slack_ns,0.01159
sue_bank,period_ns,1.176
sue_bank,power_mw,22.5872
sue_bank,setup_slack_ns,0.058047
sue_bank,synth_cells,15888
sue_bank,timed_endpoints,14091
sue_bank,wire_length_um,132956
sue_engine,bench_cycles,4703
sue_engine,bench_idle_end_ns,2461.07
sue_engine,bench_idle_start_ns,109.074
sue_engine,bench_pairs_per_kcycle,8000
sue_engine,bench_updates_per_kcycle,8000
sue_engine,bench_workload_end_ns,2488.12
sue_engine,bench_workload_start_ns,724.122
sue_engine,cell_area_um2,7562.31
sue_engine,core_area_um2,113033
sue_engine,die_area_um2,122185
sue_engine,excepted_endpoints,1482
sue_engine,exceptions,14
sue_engine,hold_slack_ns,0.006992
sue_engine,max_delays_ns,1.176
sue_engine,period_ns,1.176
sue_engine,power_mw,195.725
sue_engine,setup_slack_ns,0.059022
sue_engine,synth_cells,35676
sue_engine,timed_endpoints,67096
sue_engine,wire_length_um,723529
