source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/eco.tcl
source flow/scu/config.tcl
source flow/scu/clock.tcl
set_thread_count $threads

# sign-off times hold at all three corners
set eco_corners {SS TT FF}
set eco_rules $kit_dir/rcx_patterns.rules

set start [clock seconds]
eco_extract $build_dir/route.odb $eco_rules $build_dir/eco_input.spef
puts "eco: extraction [expr {[clock seconds] - $start}] s"

read_db $build_dir/route.odb
eco_clear_rules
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

set block [ord::get_db_block]

# Skew trim on extracted arrivals. The tree was balanced on placement
# estimates, and once routed the top's registers spread over 153 ps at SS
# against the partitions' 75 ps. The latest register of either kind sets
# the top of a 90 ps window. A leaf of registers alone with a register below
# the window gets a buffer ahead of its driver, one more in each round,
# placed beside the driver, so that the leaf's own wire keeps its extracted
# value. If the partitions' registers start below the window, the trunk to
# the partition clock pins gets a buffer ahead of its root in the same way.
set trim_window 90.0
set trims 0
set bank_root [$block findInst clkbuf_bank_root]
for {set round 0} {$round < 8} {incr round} {
  lassign [clock_arrivals clk SS] own banks
  lassign [bank_insertion SS] least greatest
  set bank_early [expr {[tcl::mathfunc::min {*}$banks] + $least}]
  set bank_late [expr {[tcl::mathfunc::max {*}$banks] + $greatest}]
  set floor [expr {max([tcl::mathfunc::max {*}$own], $bank_late) - $trim_window}]
  set early {}
  dict for {net values} [leaf_arrivals SS] {
    if {[tcl::mathfunc::min {*}$values] >= $floor} continue
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lappend early $net
    }
  }
  set bank_below [expr {$bank_early < $floor}]
  puts [format "eco trim: round %d, top registers %.1f to %.1f ps, partition registers %.1f to %.1f ps, window from %.1f ps, %d leaves early%s" \
    $round [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] $bank_early $bank_late $floor [llength $early] \
    [expr {$bank_below ? ", partitions early" : ""}]]
  if {![llength $early] && !$bank_below} {
    break
  }
  set inputs {}
  foreach net $early {
    lappend inputs [[[$net getFirstOutput] getInst] findITerm A]
  }
  if {$bank_below} {
    lappend inputs [$bank_root findITerm A]
  }
  foreach input $inputs {
    lassign [[$input getInst] getLocation] x y
    add_clock_buffer eco_trim_$trims [lindex $clock_buffers 0] [$input getNet] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [list $input]
    incr trims
  }

  # The estimates must be made again after an edit of the netlist, or
  # repair stops with EST-0104. The extracted values then go back over them.
  estimate_parasitics -placement
  eco_read_spef $eco_corners $build_dir/eco_input.spef
}
puts "eco trim: $trims buffers"
eco_report_timing trimmed $eco_corners

# The changed nets are judged on placement estimates, and five long dispatch
# nets so repaired came out up to 15% over the slew limit once extracted, so
# repair works to a fifth below it.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
write_db $build_dir/eco.odb

# the database is written, so extraction may now rewrite its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_rules
write_spef $build_dir/eco.spef
eco_read_spef $eco_corners $build_dir/eco.spef
eco_report_timing after $eco_corners
