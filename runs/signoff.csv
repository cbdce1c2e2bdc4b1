name,figure,value
kahala_sched,bench_full_end_ns,1767.6
kahala_sched,bench_full_start_ns,183.6
kahala_sched,bench_idle_end_ns,2254
kahala_sched,bench_idle_start_ns,1854
kahala_sched,bench_phase_latency_cycles,5
kahala_sched,bench_rail_issue_interval_cycles,4
kahala_sched,cell_area_um2,16542.6
kahala_sched,core_area_um2,71327.1
kahala_sched,die_area_um2,73719.4
kahala_sched,excepted_endpoints,336
kahala_sched,exceptions,14
kahala_sched,hold_slack_ns,0.006298
kahala_sched,max_delays_ns,0.8
kahala_sched,period_ns,0.8
kahala_sched,power_mw,204.41
kahala_sched,setup_slack_ns,0.014643
kahala_sched,synth_cells,84641
kahala_sched,timed_endpoints,87684
kahala_sched,wire_length_um,1.55309e+06
kahala_sched-eco1,bench_full_end_ns,1767.6
kahala_sched-eco1,bench_full_start_ns,183.6
kahala_sched-eco1,bench_idle_end_ns,2254
kahala_sched-eco1,bench_idle_start_ns,1854
kahala_sched-eco1,bench_phase_latency_cycles,5
kahala_sched-eco1,bench_rail_issue_interval_cycles,4
kahala_sched-eco1,cell_area_um2,16545.9
kahala_sched-eco1,core_area_um2,71327.1
kahala_sched-eco1,die_area_um2,73719.4
kahala_sched-eco1,eco_cells,32
kahala_sched-eco1,excepted_endpoints,338
kahala_sched-eco1,exceptions,14
kahala_sched-eco1,hold_slack_ns,0.006298
kahala_sched-eco1,max_delays_ns,0.8
kahala_sched-eco1,period_ns,0.8
kahala_sched-eco1,power_mw,204.59
kahala_sched-eco1,setup_slack_ns,0.014313
kahala_sched-eco1,synth_cells,85668
kahala_sched-eco1,timed_endpoints,87689
kahala_sched-eco1,wire_length_um,1.55379e+06
kahala_sched-eco2,bench_full_end_ns,1767.6
kahala_sched-eco2,bench_full_start_ns,183.6
kahala_sched-eco2,bench_idle_end_ns,2254
kahala_sched-eco2,bench_idle_start_ns,1854
kahala_sched-eco2,bench_phase_latency_cycles,5
kahala_sched-eco2,bench_rail_issue_interval_cycles,4
kahala_sched-eco2,cell_area_um2,16561.3
kahala_sched-eco2,core_area_um2,71327.1
kahala_sched-eco2,die_area_um2,73719.4
kahala_sched-eco2,eco_cells,203
kahala_sched-eco2,excepted_endpoints,380
kahala_sched-eco2,exceptions,14
kahala_sched-eco2,hold_slack_ns,0.006298
kahala_sched-eco2,max_delays_ns,0.8
kahala_sched-eco2,period_ns,0.8
kahala_sched-eco2,power_mw,204.434
kahala_sched-eco2,setup_slack_ns,0.013536
kahala_sched-eco2,synth_cells,85459
kahala_sched-eco2,timed_endpoints,87714
kahala_sched-eco2,wire_length_um,1.55912e+06
