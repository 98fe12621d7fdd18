name,figure,value
scu_bank,cell_area_um2,4741.02
scu_bank,core_area_um2,13316.8
scu_bank,die_area_um2,13371.1
scu_bank,hold_slack_ns,0.003292
scu_bank,period_ns,0.909
scu_bank,power_mw,29.8675
scu_bank,setup_slack_ns,0.039962
