name,figure,value
salu,bench_cycles,37629
salu,bench_read_latency_cycles,7
salu,bench_txn_per_kcycle,1000
salu,bench_workload_end_ns,5755
salu,bench_workload_start_ns,2795
salu,bench_write_latency_cycles,14
salu,cell_area_um2,8989.96
salu,core_area_um2,59868.5
salu,die_area_um2,99856
salu,excepted_endpoints,1442
salu,exceptions,11
salu,hold_slack_ns,0.010104
salu,max_delays_ns,9.2221
salu,period_ns,0.7407
salu,power_mw,883.635
salu,setup_slack_ns,0.03805
salu,synth_cells,36285
salu,timed_endpoints,63494
salu,wire_length_um,1.1186e+06
salu_bank,bench_cycles,37629
salu_bank,bench_read_latency_cycles,7
salu_bank,bench_txn_per_kcycle,1000
salu_bank,bench_workload_end_ns,5755
salu_bank,bench_workload_start_ns,2795
salu_bank,bench_write_latency_cycles,14
salu_bank,cell_area_um2,4071.25
salu_bank,core_area_um2,16140.1
salu_bank,die_area_um2,16703.3
salu_bank,excepted_endpoints,16
salu_bank,exceptions,6
salu_bank,hold_slack_ns,0.014567
salu_bank,period_ns,0.7407
salu_bank,power_mw,206.781
salu_bank,setup_slack_ns,0.037433
salu_bank,synth_cells,20991
salu_bank,timed_endpoints,21210
salu_bank,wire_length_um,270369
salu_bank_eco,bench_cycles,37629
salu_bank_eco,bench_read_latency_cycles,7
salu_bank_eco,bench_txn_per_kcycle,1000
salu_bank_eco,bench_workload_end_ns,5755
salu_bank_eco,bench_workload_start_ns,2795
salu_bank_eco,bench_write_latency_cycles,14
salu_bank_eco,cell_area_um2,4236.69
salu_bank_eco,core_area_um2,16140.1
salu_bank_eco,die_area_um2,16703.3
salu_bank_eco,excepted_endpoints,16
salu_bank_eco,exceptions,6
salu_bank_eco,hold_slack_ns,0.017222
salu_bank_eco,period_ns,0.7407
salu_bank_eco,power_mw,206.855
salu_bank_eco,setup_slack_ns,0.004138
salu_bank_eco,synth_cells,20943
salu_bank_eco,timed_endpoints,21210
salu_bank_eco,wire_length_um,278456
salu_eco,bench_cycles,37629
salu_eco,bench_read_latency_cycles,7
salu_eco,bench_txn_per_kcycle,1000
salu_eco,bench_workload_end_ns,5755
salu_eco,bench_workload_start_ns,2795
salu_eco,bench_write_latency_cycles,14
salu_eco,cell_area_um2,8989.96
salu_eco,core_area_um2,59868.5
salu_eco,die_area_um2,99856
salu_eco,excepted_endpoints,1442
salu_eco,exceptions,11
salu_eco,hold_slack_ns,0.010104
salu_eco,max_delays_ns,9.2221
salu_eco,period_ns,0.7407
salu_eco,power_mw,883.835
salu_eco,setup_slack_ns,0.03805
salu_eco,synth_cells,36285
salu_eco,timed_endpoints,63494
salu_eco,wire_length_um,1.1186e+06
salu_eco2,bench_cycles,37629
salu_eco2,bench_read_latency_cycles,7
salu_eco2,bench_txn_per_kcycle,1000
salu_eco2,bench_workload_end_ns,5755
salu_eco2,bench_workload_start_ns,2795
salu_eco2,bench_write_latency_cycles,14
salu_eco2,cell_area_um2,8990.77
salu_eco2,core_area_um2,59868.5
salu_eco2,die_area_um2,99856
salu_eco2,excepted_endpoints,1444
salu_eco2,exceptions,11
salu_eco2,hold_slack_ns,0.010104
salu_eco2,max_delays_ns,9.2221
salu_eco2,period_ns,0.7407
salu_eco2,power_mw,883.835
salu_eco2,setup_slack_ns,0.03805
salu_eco2,synth_cells,36401
salu_eco2,timed_endpoints,63494
salu_eco2,wire_length_um,1.11871e+06
