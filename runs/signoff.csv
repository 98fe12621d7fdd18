name,figure,value
scu,cell_area_um2,3657.67
scu,core_area_um2,161365
scu,die_area_um2,162649
scu,hold_slack_ns,-0.029915
scu,period_ns,0.909
scu,power_mw,244.48
scu,setup_slack_ns,0.012063
scu_bank,cell_area_um2,4741.02
scu_bank,core_area_um2,13316.8
scu_bank,die_area_um2,13371.1
scu_bank,hold_slack_ns,0.003292
scu_bank,period_ns,0.909
scu_bank,power_mw,29.8675
scu_bank,setup_slack_ns,0.039962
