source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/stitch.odb
read_kit_liberty $corners $sram_master
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# Scan enable is left free here, so that the shift paths into scan inputs
# are repaired with the functional ones. Its own paths are cut, because
# every sign-off mode holds it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [lindex $kit_buffer 0]
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Merge loop against its budget. The exception takes the clock uncertainty
# and the setup time off the budget as well, so the repair aims about 75 ps
# under it, like the margin for the other paths. It is left in place for the
# hold repair, because unset_path_exceptions on these pin sets takes longer
# than the whole repair at depth 24.
set_max_delay $merge_loop_budget -from [get_cells -hierarchical $merge_loop_start] \
  -to [get_pins -hierarchical $merge_loop_end]
repair_timing -setup -repair_tns 100

repair_timing -hold -hold_margin $hold_margin

write_db $build_dir/repair.odb
