source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/timing.odb
read_kit_liberty $corners $sram_master
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Detailed routing fails mostly on M2 and M3, where the cell pins are, so
# more of their tracks are held back and M4 and M5 take the longer wires.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose

# ASAP7 has no antenna rules, so this is expected to find nothing
repair_antennas
check_antennas

# repair with the routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_incremental.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/global_route.odb
