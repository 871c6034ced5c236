name,figure,value
tern_cfl,bench_backlog_records_per_cycle,0.734
tern_cfl,bench_backlog_updates_per_cycle,0.766
tern_cfl,bench_emit_latency_cycles,9
tern_cfl,bench_records_per_cycle,0.796
tern_cfl,bench_updates_per_cycle,0.796
tern_cfl,cell_area_um2,5238.78
tern_cfl,core_area_um2,65325.2
tern_cfl,die_area_um2,66443
tern_cfl,excepted_endpoints,988
tern_cfl,exceptions,17
tern_cfl,hold_slack_ns,0.00798
tern_cfl,max_delays_ns,5.9697
tern_cfl,period_ns,0.9697
tern_cfl,power_mw,138.753
tern_cfl,setup_slack_ns,0.040246
tern_cfl,synth_cells,22285
tern_cfl,timed_endpoints,39466
tern_cfl,wire_length_um,839235
tern_cfl_revb,bench_backlog_records_per_cycle,0.734
tern_cfl_revb,bench_backlog_updates_per_cycle,0.766
tern_cfl_revb,bench_emit_latency_cycles,9
tern_cfl_revb,bench_records_per_cycle,0.796
tern_cfl_revb,bench_updates_per_cycle,0.796
tern_cfl_revb,cell_area_um2,5278.67
tern_cfl_revb,core_area_um2,59861.2
tern_cfl_revb,die_area_um2,60926.6
tern_cfl_revb,excepted_endpoints,988
tern_cfl_revb,exceptions,17
tern_cfl_revb,hold_slack_ns,0.007344
tern_cfl_revb,max_delays_ns,5.9697
tern_cfl_revb,period_ns,0.9697
tern_cfl_revb,power_mw,138.728
tern_cfl_revb,setup_slack_ns,0.072264
tern_cfl_revb,synth_cells,22285
tern_cfl_revb,timed_endpoints,39466
tern_cfl_revb,wire_length_um,806137
