source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/eco.tcl
source flow/scu/config.tcl
set_thread_count $threads

# sign-off times hold at all three corners
set eco_corners {SS TT FF}
set eco_rules $kit_dir/rcx_patterns.rules

set start [clock seconds]
eco_extract $build_dir/route.odb $eco_rules $build_dir/eco_input.spef
puts "eco: extraction [expr {[clock seconds] - $start}] s"

read_db $build_dir/route.odb
read_kit_liberty $eco_corners {}
read_driver_liberty $eco_corners
read_bank_liberty $eco_corners
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
set_dont_use $kit_dont_use
set_max_transition 320 [current_design]

# clock nets on M4 to M7, as in the global route stage
set clock_route_layers {M4 M7}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# scan enable and test mode free, as in the earlier repairs
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# global route adjustments as in the global route stage
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Nets that the repairs change get placement estimates. Every other net
# takes the extracted values, read after the estimate. Estimates from the
# global route fail here, because the routes rebuilt from the router's
# guides miss pins (EST-0026, then RSZ-0074 in repair_design).
# The tiled check of the finished layout is left to the partition, where
# the router left spacing faults. At the top it would take about 400 tiles.
set drc_nets {}

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
eco_read_spef $eco_corners $build_dir/eco_input.spef
eco_report_timing before $eco_corners

# repair
set start [clock seconds]
eco_snapshot
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
eco_report_timing repaired $eco_corners
eco_place
check_placement -verbose
set dirty [eco_release_wires $drc_nets]
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
global_connect
puts "eco: repair and placement [expr {[clock seconds] - $start}] s"

# routing alone runs on eight threads, as in the route stage
set start [clock seconds]
set_thread_count 8
if {$dirty} {
  eco_route $build_dir/eco_drc.rpt
} else {
  puts "eco: nothing to route"
}
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
write_db $build_dir/eco.odb

# the database is written, so extraction may now rewrite its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_rules
write_spef $build_dir/eco.spef
eco_read_spef $eco_corners $build_dir/eco.spef
eco_report_timing after $eco_corners
