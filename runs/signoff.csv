name,figure,value
tern_cfl,bench_backlog_records_per_cycle,0.734
tern_cfl,bench_backlog_updates_per_cycle,0.766
tern_cfl,bench_emit_latency_cycles,9
tern_cfl,bench_records_per_cycle,0.796
tern_cfl,bench_updates_per_cycle,0.796
tern_cfl,cell_area_um2,5331.29
tern_cfl,core_area_um2,65325.2
tern_cfl,die_area_um2,66443
tern_cfl,excepted_endpoints,984
tern_cfl,exceptions,17
tern_cfl,hold_slack_ns,0.007985
tern_cfl,max_delays_ns,5.9697
tern_cfl,period_ns,0.9697
tern_cfl,power_mw,139.31
tern_cfl,setup_slack_ns,0.045983
tern_cfl,synth_cells,22786
tern_cfl,timed_endpoints,39462
tern_cfl,wire_length_um,837734
tern_cfl_credit_err,bench_backlog_records_per_cycle,0.734
tern_cfl_credit_err,bench_backlog_updates_per_cycle,0.766
tern_cfl_credit_err,bench_emit_latency_cycles,9
tern_cfl_credit_err,bench_records_per_cycle,0.796
tern_cfl_credit_err,bench_updates_per_cycle,0.796
tern_cfl_credit_err,cell_area_um2,5331.29
tern_cfl_credit_err,core_area_um2,65325.2
tern_cfl_credit_err,die_area_um2,66443
tern_cfl_credit_err,excepted_endpoints,988
tern_cfl_credit_err,exceptions,17
tern_cfl_credit_err,hold_slack_ns,0.007985
tern_cfl_credit_err,max_delays_ns,5.9697
tern_cfl_credit_err,period_ns,0.9697
tern_cfl_credit_err,power_mw,139.311
tern_cfl_credit_err,setup_slack_ns,0.046009
tern_cfl_credit_err,synth_cells,22792
tern_cfl_credit_err,timed_endpoints,39464
tern_cfl_credit_err,wire_length_um,837962
tern_cfl_revb,bench_backlog_records_per_cycle,0.734
tern_cfl_revb,bench_backlog_updates_per_cycle,0.766
tern_cfl_revb,bench_emit_latency_cycles,9
tern_cfl_revb,bench_records_per_cycle,0.796
tern_cfl_revb,bench_updates_per_cycle,0.796
tern_cfl_revb,cell_area_um2,5314.95
tern_cfl_revb,core_area_um2,59861.2
tern_cfl_revb,die_area_um2,60926.6
tern_cfl_revb,excepted_endpoints,984
tern_cfl_revb,exceptions,17
tern_cfl_revb,hold_slack_ns,0.00775
tern_cfl_revb,max_delays_ns,5.9697
tern_cfl_revb,period_ns,0.9697
tern_cfl_revb,power_mw,139.052
tern_cfl_revb,setup_slack_ns,0.06363
tern_cfl_revb,synth_cells,22786
tern_cfl_revb,timed_endpoints,39462
tern_cfl_revb,wire_length_um,819670
tern_cfl_revb_credit_err,bench_backlog_records_per_cycle,0.734
tern_cfl_revb_credit_err,bench_backlog_updates_per_cycle,0.766
tern_cfl_revb_credit_err,bench_emit_latency_cycles,9
tern_cfl_revb_credit_err,bench_records_per_cycle,0.796
tern_cfl_revb_credit_err,bench_updates_per_cycle,0.796
tern_cfl_revb_credit_err,cell_area_um2,5314.95
tern_cfl_revb_credit_err,core_area_um2,59861.2
tern_cfl_revb_credit_err,die_area_um2,60926.6
tern_cfl_revb_credit_err,excepted_endpoints,988
tern_cfl_revb_credit_err,exceptions,17
tern_cfl_revb_credit_err,hold_slack_ns,0.00775
tern_cfl_revb_credit_err,max_delays_ns,5.9697
tern_cfl_revb_credit_err,period_ns,0.9697
tern_cfl_revb_credit_err,power_mw,139.052
tern_cfl_revb_credit_err,setup_slack_ns,0.06363
tern_cfl_revb_credit_err,synth_cells,22792
tern_cfl_revb_credit_err,timed_endpoints,39464
tern_cfl_revb_credit_err,wire_length_um,819925
