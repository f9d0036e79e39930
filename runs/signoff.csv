name,figure,value
fvt_part,bench_desc_per_kcycle,1000
fvt_part,bench_idle_from_ns,307
fvt_part,bench_idle_to_ns,6429
fvt_part,bench_latency_cycles,8
fvt_part,bench_quarter_from_ns,3130
fvt_part,bench_quarter_to_ns,8782
fvt_part,bench_upd_per_kcycle,500
fvt_part,bench_workload_from_ns,3130
fvt_part,bench_workload_to_ns,8782
fvt_part,cell_area_um2,4155.71
fvt_part,core_area_um2,16894.3
fvt_part,die_area_um2,17466
fvt_part,excepted_endpoints,0
fvt_part,exceptions,4
fvt_part,hold_slack_ns,0.018299
fvt_part,period_ns,0.941
fvt_part,power_mw,9.20843
fvt_part,setup_slack_ns,0.037777
fvt_part,synth_cells,21125
fvt_part,timed_endpoints,17986
fvt_part,wire_length_um,257012
fvt_top,bench_desc_per_kcycle,1000
fvt_top,bench_idle_from_ns,307
fvt_top,bench_idle_to_ns,6429
fvt_top,bench_latency_cycles,8
fvt_top,bench_quarter_from_ns,3130
fvt_top,bench_quarter_to_ns,8782
fvt_top,bench_upd_per_kcycle,500
fvt_top,bench_workload_from_ns,3130
fvt_top,bench_workload_to_ns,8782
fvt_top,cell_area_um2,3984.98
fvt_top,core_area_um2,91392.2
fvt_top,die_area_um2,91392.2
fvt_top,excepted_endpoints,360
fvt_top,exceptions,18
fvt_top,hold_slack_ns,0.016093
fvt_top,max_delays_ns,2.941
fvt_top,period_ns,0.941
fvt_top,power_mw,44.356
fvt_top,setup_slack_ns,0.041061
fvt_top,synth_cells,14080
fvt_top,timed_endpoints,25544
fvt_top,wire_length_um,209410
