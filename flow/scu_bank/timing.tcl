source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/tree.odb
read_kit_liberty $corners $sram_master

# With the tree built, the SDC takes the port budgets from the mean clock
# arrival at the registers and propagates every clock.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# scan enable free for hold repair of the shift paths, as before the tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# setup to the 25 ps reserve of the budgets
set tree_setup_margin 25

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/timing.odb
