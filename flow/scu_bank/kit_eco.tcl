source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/kit_update.tcl
source flow/common/eco.tcl
source flow/common/kit_eco.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads

set start_odb $::env(KIT_ECO_START)
set eco_corners {SS TT FF}
# Setup is repaired with 10 ps for the new nets, which are judged on
# placement estimates until the end.
set eco_setup_margin 10
# Hold is repaired to 10 ps, because the new nets are judged on estimates:
# a margin of 0 left -2.6 ps at FF once extracted, and one of 5 ps left
# -0.1 ps at FF in the stage's own timing on the routed result. Almost every
# net is routed again here, so the buffers take no pin that would stay as it
# is.
set eco_hold_margin 10

# the signed-off wires on the updated rules
set start [clock seconds]
eco_extract $start_odb $kit_rules $build_dir/eco_input.spef
puts "eco: extraction [expr {[clock seconds] - $start}] s"

read_db $start_odb
eco_clear_rules

# spacing faults that the router left in the signed-off layout
set drc_nets [eco_drc_nets $build_dir]

eco_snapshot
kit_swap_apply [kit_swap_read $::env(KIT_SWAPS)]

read_kit_liberty $eco_corners $sram_master
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use [concat $kit_dont_use $kit_banned]

# scan enable free, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# global route adjustments as in the global route stage
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# Starting point: the replaced cells on the signed-off wires, extracted on
# the updated rules, and placement estimates for the nets of the split gates.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
eco_read_spef $eco_corners $build_dir/eco_input.spef
eco_report_timing start $eco_corners

# clock leaves first, so that hold repair sees the clock they give
eco_clock_slew 55.0
# estimates again after the edit, or repair stops with EST-0104
estimate_parasitics -placement
eco_read_spef $eco_corners $build_dir/eco_input.spef

# repair
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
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
eco_route $build_dir/eco_drc.rpt
eco_mend $build_dir $build_dir/eco_drc.rpt
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
set_thread_count $threads
puts "eco: [kit_banned_count $kit_banned] banned instances left"

# fill as in the final stage; the pins keep the pieces that the signed-off
# layout has
set fill_cells {}
foreach threshold {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$threshold
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# database and DEF first, because extraction drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
set channel [open $build_dir/final.lefs w]
puts $channel [concat $kit_tech_lef $kit_cell_lefs [kit_macro_lef $sram_master]]
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rules
write_spef $build_dir/final.spef
eco_read_spef $eco_corners $build_dir/final.spef
eco_report_timing after $eco_corners
