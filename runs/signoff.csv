name,figure,value
scu,cell_area_um2,3657.67
scu,core_area_um2,161365
scu,die_area_um2,162649
scu,hold_slack_ns,-0.029915
scu,period_ns,0.909
scu,power_mw,244.48
scu,setup_slack_ns,0.012063
scu_bank,bench_cycles,5674
scu_bank,cell_area_um2,4685.34
scu_bank,core_area_um2,13316.8
scu_bank,die_area_um2,13371.1
scu_bank,excepted_endpoints,0
scu_bank,exceptions,2
scu_bank,hold_slack_ns,0.004203
scu_bank,period_ns,0.909
scu_bank,power_mw,29.8053
scu_bank,setup_slack_ns,0.049091
scu_bank,synth_cells,24851
scu_bank,timed_endpoints,30754
scu_bank,wire_length_um,171703
