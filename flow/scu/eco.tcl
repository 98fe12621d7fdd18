source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/eco.tcl
source flow/scu/eco_common.tcl
source flow/scu/config.tcl
source flow/scu/clock.tcl
source flow/scu/trunk_guard.tcl
set_thread_count $threads

# sign-off times hold at all three corners
set eco_corners {SS TT FF}
set eco_rules $kit_dir/rcx_patterns.rules

# The stage runs in one session, and a second session of this script, the
# hold pass below, runs on its result when hold, slew, capacitance or the
# clock window misses on the extracted wires.
set hold_pass [expr {[info exists ::env(SCU_ECO_HOLD_PASS)] && $::env(SCU_ECO_HOLD_PASS) ne ""}]
if {$hold_pass} {
  read_db $build_dir/eco.odb
} else {
  set start [clock seconds]
  eco_extract $build_dir/route.odb $eco_rules $build_dir/eco_input.spef
  puts "eco: extraction [expr {[clock seconds] - $start}] s"
  read_db $build_dir/route.odb
}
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

remove_fillers
global_route -start_incremental
estimate_parasitics -placement

# Hold pass. Hold repair on placement estimates for the changed nets left
# one endpoint at -2.5 ps at FF once the ECO's result was extracted (the
# tree of 390c97d). The pass reads that extraction for every net, repairs
# slew and then hold, hold with a smaller margin, since only the new
# buffers' nets are estimated now, and routes only the nets that it
# changes. The margin is 10 ps: in the release run the kit-update ECO's pass
# left a scan input at 5.9 ps at SS, above a margin of 5, and the routing of
# its changed nets moved it to -0.8 ps.
set hold_pass_margin 10

if {$hold_pass} {
  # A pass trims the clock again when the result before it left the clock
  # window too wide, and repairs hold after the trim. In release 1.1 the
  # single pass trimmed a leaf in g_merge[6] whose buffers came out later
  # once routed, and its scan capture missed hold by 21.4 ps at FF with
  # nothing left to repair it; passes now follow while hold, slew or the
  # window miss.
  set channel [open $build_dir/eco_hold.todo]
  set todo [read $channel]
  close $channel
  set trim_again [hold_pass_trims $::env(SCU_ECO_HOLD_PASS) $todo]
  puts "eco hold pass $::env(SCU_ECO_HOLD_PASS): for [join [split [string trim $todo] \n] {, }]"
  eco_read_spef $eco_corners $build_dir/eco.spef
  eco_report_timing "hold pass before" $eco_corners
  set start [clock seconds]
  eco_snapshot

  # The routing of the first trim's buffers moves the arrivals that it
  # balanced on estimates: the pins of a23cd37's top lay at 463.2 to
  # 491.3 ps once extracted, against 470.1 to 481.0 ps in the trim. Both
  # trims run again here on the extraction, with new names.
  proc hold_trim_reread {} {
    global eco_corners build_dir
    estimate_parasitics -placement
    eco_read_spef $eco_corners $build_dir/eco.spef
  }
  if {$trim_again} {
    trim_report "hold pass start"
    set prefix eco_hold$::env(SCU_ECO_HOLD_PASS)_trim_
    set trims [trim_pins $trim_step [lindex $clock_buffers end] $prefix 0 hold_trim_reread]
    incr trims [trim_leaves $trim_window $trim_step [lindex $clock_buffers end] $prefix $trims hold_trim_reread]
    puts "eco hold pass trim: $trims buffers added"
  }

  repair_design -slew_margin 20
  repair_timing -hold -hold_margin $hold_pass_margin -setup_margin [hold_pass_setup_margin $::env(SCU_ECO_HOLD_PASS) $setup_margin]
  eco_report_timing "hold pass repaired" $eco_corners
  eco_place
  check_placement -verbose
  set guarded [trunk_guard_begin]
  set dirty [expr {[eco_release_wires_keep_clocks] + $guarded}]
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco_hold.rpt
  eco_cover_guides
  global_connect
  puts "eco hold pass: repair and placement [expr {[clock seconds] - $start}] s"
  set start [clock seconds]
  set_thread_count 8
  if {$dirty} {
    eco_route $build_dir/eco_hold_drc.rpt
  }
  trunk_guard_audit "hold pass route"
  trunk_guard_remove
  puts "eco hold pass: detailed route [expr {[clock seconds] - $start}] s"
  write_db $build_dir/eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $eco_rules
  write_spef $build_dir/eco.spef
  eco_read_spef $eco_corners $build_dir/eco.spef
  eco_report_timing "hold pass after" $eco_corners
  hold_pass_todo $build_dir/eco_hold.todo "eco hold pass $::env(SCU_ECO_HOLD_PASS)" [concat [hold_pass_misses] [clock_window_misses]]
  exit
}

eco_read_spef $eco_corners $build_dir/eco_input.spef
eco_report_timing before $eco_corners

# repair
set start [clock seconds]
eco_snapshot

set block [ord::get_db_block]

# Skew trim on extracted arrivals. The tree was balanced on placement
# estimates, and once routed the eight partition clock pins spread over
# 55 ps at SS, the partitions' registers lay up to 70 ps after the top's,
# and the top's own registers spread over 124 ps. Three steps follow, each
# read again on the extracted wires. The partition clock pins are brought to
# the latest one by a buffer behind the early pins' buffers. Delay buffers
# that the tree stage put ahead of the partition trunk are taken out while
# the partitions' registers end later than the top's, and copied while they
# end earlier. Last, the latest
# register of either kind sets the top of a window, and a leaf of
# registers alone with a register below it gets a buffer behind its driver,
# one more in each round. A trim buffer stands beside the driver that it
# delays (trim_behind in the clock script), so that the feed net keeps its
# extracted wire. Nothing is delayed whose latest
# register would then pass the top of the window, because the window would
# rise with it (a first version delayed the whole trunk in each round and
# ran away).
set trim_buffer [lindex $clock_buffers end]
set trims 0
set removed_delays 0

# The estimates must be made again after an edit of the netlist, or repair
# stops with EST-0104. The extracted values then go back over them.
proc trim_reread {} {
  global eco_corners build_dir
  estimate_parasitics -placement
  eco_read_spef $eco_corners $build_dir/eco_input.spef
}

trim_report start

incr trims [trim_pins $trim_step $trim_buffer eco_trim_ $trims trim_reread]

# delay buffers ahead of the partition trunk
set trunk_input [[$block findInst clkbuf_bank_root] findITerm A]
while {1} {
  lassign [bank_insertion SS] least greatest
  set bank_late [expr {[tcl::mathfunc::max {*}[dict values [clock_pin_arrivals]]] + $greatest}]
  set own_late [tcl::mathfunc::max {*}[concat {*}[dict values [leaf_arrivals SS]]]]
  set driver [[$trunk_input getNet] getFirstOutput]
  if {$bank_late - $trim_step < $own_late || $driver eq "NULL" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
    break
  }
  set delay [$driver getInst]
  set feed [[$delay findITerm A] getNet]
  set output [$trunk_input getNet]
  $trunk_input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  $trunk_input connect $feed
  incr removed_delays
  trim_reread
}

# and a copy of the first one behind it while they end more than half a
# step early, so that what is left lies within half a step either way: with
# the trunk's levels in rows of their own (d71118a), release 1.3's global
# route came out of detailed routing with the partitions' registers ending
# 58.6 ps before the top's at SS (581.9 against 640.5 ps)
set added_delays 0
while {!$removed_delays && $added_delays < 4} {
  lassign [bank_insertion SS] least greatest
  set bank_late [expr {[tcl::mathfunc::max {*}[dict values [clock_pin_arrivals]]] + $greatest}]
  set own_late [tcl::mathfunc::max {*}[concat {*}[dict values [leaf_arrivals SS]]]]
  set driver [[$trunk_input getNet] getFirstOutput]
  if {$bank_late + $trim_step / 2.0 > $own_late || $driver eq "NULL" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
    break
  }
  trim_behind $driver delay_eco_$added_delays $trim_buffer
  incr added_delays
  trim_reread
}
trim_report "trunk, $removed_delays delay buffers taken out, $added_delays added"

incr trims [trim_leaves $trim_window $trim_step $trim_buffer eco_trim_ $trims trim_reread]
set untrims [untrim_setup $setup_margin $trim_step trim_reread]
puts "eco trim: $trims buffers added, $removed_delays delay buffers taken out and $added_delays added, $untrims trims for setup taken out"
eco_report_timing trimmed $eco_corners

# The changed nets are judged on placement estimates, and five long dispatch
# nets so repaired came out up to 15% over the slew limit once extracted, so
# repair works to a fifth below it.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair keeps the setup margin. Without it, release 1.3's ECO put an
# HB4xp67 ahead of u_decoder.dst_op[4]_reg/D for a few ps of hold at FF,
# which took 89 ps of setup at SS from that path and left +3.4 ps.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
eco_report_timing repaired $eco_corners
eco_place
check_placement -verbose
# signal nets stay off the tracks beside the trunk's runs, read before any
# wire is released
set guarded [trunk_guard_begin]
set dirty [expr {[eco_release_wires_keep_clocks] + $guarded}]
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
trunk_guard_audit route
trunk_guard_remove
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
write_db $build_dir/eco.odb

# the database is written, so extraction may now rewrite its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_rules
write_spef $build_dir/eco.spef
eco_read_spef $eco_corners $build_dir/eco.spef
eco_report_timing after $eco_corners

# The hold pass runs in a session of its own on the written database, when
# a corner's hold lies below the floor, a pin misses its slew or capacitance
# limit, or the clock window is wider than the trim's on the extracted
# wires. The make rule starts it when this session leaves
# eco_hold.todo behind, so that the two sessions do not hold the design
# in memory at the same time (29.5 GB in the release run).
hold_pass_todo $build_dir/eco_hold.todo eco [concat [hold_pass_misses] [clock_window_misses]]
