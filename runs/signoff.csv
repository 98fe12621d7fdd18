name,figure,value
scu,bench_throughput_pct,100
scu,bench_traffic_end_ns,3096.5
scu,bench_traffic_start_ns,278.6
scu,cell_area_um2,3645
scu,core_area_um2,161365
scu,die_area_um2,162649
scu,excepted_endpoints,650
scu,exceptions,22
scu,hold_slack_ns,0.006733
scu,max_delays_ns,0.909
scu,period_ns,0.909
scu,power_mw,243.784
scu,setup_slack_ns,0.090426
scu,synth_cells,16060
scu,timed_endpoints,24388
scu,wire_length_um,276270
scu_bank,bench_cycles,5674
scu_bank,cell_area_um2,4685.43
scu_bank,core_area_um2,13316.8
scu_bank,die_area_um2,13371.1
scu_bank,excepted_endpoints,0
scu_bank,exceptions,2
scu_bank,hold_slack_ns,0.004377
scu_bank,period_ns,0.909
scu_bank,power_mw,29.8076
scu_bank,setup_slack_ns,0.049146
scu_bank,synth_cells,24851
scu_bank,timed_endpoints,30754
scu_bank,wire_length_um,171701
scu_bank_eco,bench_cycles,5674
scu_bank_eco,cell_area_um2,4882.77
scu_bank_eco,core_area_um2,13316.8
scu_bank_eco,die_area_um2,13371.1
scu_bank_eco,excepted_endpoints,0
scu_bank_eco,exceptions,2
scu_bank_eco,hold_slack_ns,0.004267
scu_bank_eco,period_ns,0.909
scu_bank_eco,power_mw,30.0803
scu_bank_eco,setup_slack_ns,0.009121
scu_bank_eco,synth_cells,25274
scu_bank_eco,timed_endpoints,30754
scu_bank_eco,wire_length_um,172283
scu_eco,bench_throughput_pct,100
scu_eco,bench_traffic_end_ns,3096.5
scu_eco,bench_traffic_start_ns,278.6
scu_eco,cell_area_um2,3749.48
scu_eco,core_area_um2,161365
scu_eco,die_area_um2,162649
scu_eco,excepted_endpoints,650
scu_eco,exceptions,22
scu_eco,hold_slack_ns,0.006702
scu_eco,max_delays_ns,0.909
scu_eco,period_ns,0.909
scu_eco,power_mw,246.2
scu_eco,setup_slack_ns,0.048945
scu_eco,synth_cells,16212
scu_eco,timed_endpoints,24388
scu_eco,wire_length_um,276594
