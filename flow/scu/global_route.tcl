source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/cts.odb
read_kit_liberty $corners {}
read_driver_liberty $corners
read_bank_liberty $corners
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
set_dont_use $kit_dont_use
set_max_transition 320 [current_design]

# The trees are estimated with the resistance of M5 and routed on M4 to M7,
# which have at most as much. Left free to use M2 and M3, with twice as
# much, the far branches arrived 120 ps late.
set clock_route_layers {M4 M7}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# scan enable and test mode free, as in the repair before the tree
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Cell pins crowd M2 and M3, and detailed routing meets most of its
# violations there, so more of their tracks are held back. With these values
# no layer overflows and the top's demand is at most 14% of a layer (M2).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "%s before repair: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}

# repair with the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_incremental.rpt
check_placement -verbose
global_connect

# ASAP7 has no antenna rules, so this is expected to find nothing
repair_antennas
check_antennas

estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
report_clock_skew -setup -digits 1

write_db $build_dir/global_route.odb
