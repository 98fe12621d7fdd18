source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/stitch.odb
read_kit_liberty $corners {}
read_driver_liberty $corners
read_bank_liberty $corners
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# Scan enable and test mode are left free here, so that the shift paths
# into scan inputs are repaired with the functional ones, and so that both
# ports get a buffer and their long nets a repair. Their own paths are cut,
# because every sign-off mode holds them constant.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# The partition views set no slew limit on their pins, so the kit's 320 ps
# is set on every pin, and the spine wires into the partitions are buffered.
set_max_transition 320 [current_design]

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [lindex $kit_buffer 0]
repair_design

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

write_db $build_dir/repair.odb
