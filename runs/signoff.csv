name,figure,value
mfib,bench_bubbles_per_write,1
mfib,bench_busy_end_ns,21612
mfib,bench_busy_start_ns,20130
mfib,bench_idle_end_ns,34712.5
mfib,bench_idle_start_ns,33230.5
mfib,bench_latency_cycles,44
mfib,bench_lookups_per_cycle,8
mfib,cell_area_um2,9208.47
mfib,core_area_um2,265549
mfib,die_area_um2,267831
mfib,excepted_endpoints,13917
mfib,exceptions,15
mfib,hold_slack_ns,0.008474
mfib,max_delays_ns,0.7407
mfib,multicycles,3
mfib,period_ns,0.7407
mfib,power_mw,551.036
mfib,setup_slack_ns,0.039456
mfib,synth_cells,39499
mfib,timed_endpoints,41517
mfib,wire_length_um,783199
mfib_part,bench_bubbles_per_write,1
mfib_part,bench_busy_end_ns,21612
mfib_part,bench_busy_start_ns,20130
mfib_part,bench_idle_end_ns,34712.5
mfib_part,bench_idle_start_ns,33230.5
mfib_part,bench_latency_cycles,44
mfib_part,bench_lookups_per_cycle,8
mfib_part,cell_area_um2,9122.09
mfib_part,core_area_um2,58901.8
mfib_part,die_area_um2,60401.6
mfib_part,excepted_endpoints,0
mfib_part,exceptions,2
mfib_part,hold_slack_ns,0.008495
mfib_part,period_ns,0.7407
mfib_part,power_mw,127.61
mfib_part,setup_slack_ns,0.007135
mfib_part,synth_cells,40971
mfib_part,timed_endpoints,67904
mfib_part,wire_length_um,623773
