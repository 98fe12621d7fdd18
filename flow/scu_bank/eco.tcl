source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/eco.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads

# sign-off times hold at all three corners
set eco_corners {SS TT FF}
set eco_rules $kit_dir/rcx_patterns.rules
# Setup is repaired to the 25 ps reserve alone, because these parasitics
# are the ones sign-off reads.
set eco_setup_margin 25
# Hold is repaired to zero alone. With a margin of 5 ps, four hold buffers
# took the access point of an untouched flop's pin and the route stopped.
set eco_hold_margin 0

set start [clock seconds]
eco_extract $build_dir/route.odb $eco_rules $build_dir/eco_input.spef
puts "eco: extraction [expr {[clock seconds] - $start}] s"

read_db $build_dir/route.odb
eco_clear_rules
read_kit_liberty $eco_corners $sram_master
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# scan enable free, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# global route adjustments as in the global route stage
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# Nets that the repairs change get placement estimates. Every other net
# takes the extracted values, read after the estimate. Estimates from the
# global route fail here, because the routes rebuilt from the router's
# guides miss pins (EST-0026, then RSZ-0074 in repair_design).
set drc_nets [eco_drc_nets $build_dir]

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
eco_read_spef $eco_corners $build_dir/eco_input.spef
eco_report_timing before $eco_corners

# repair
set start [clock seconds]
eco_snapshot
# clock leaves first, with 5 ps below the limit, so that hold repair sees
# the clock they give; estimates and the extraction again after the edit,
# or repair stops with EST-0104
eco_clock_slew 55.0
estimate_parasitics -placement
eco_read_spef $eco_corners $build_dir/eco_input.spef
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
eco_report_timing repaired $eco_corners
eco_place
check_placement -verbose
set dirty [eco_release_wires $drc_nets]
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
eco_cover_guides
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
eco_mend $build_dir $build_dir/eco_drc.rpt
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
write_db $build_dir/eco.odb

# the database is written, so extraction may now rewrite its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_rules
write_spef $build_dir/eco.spef
eco_read_spef $eco_corners $build_dir/eco.spef
eco_report_timing after $eco_corners
