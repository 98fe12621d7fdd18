source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/kit_update.tcl
source flow/common/eco.tcl
source flow/scu/eco_common.tcl
source flow/common/kit_eco.tcl
source flow/scu/config.tcl
source flow/scu/clock.tcl
source flow/scu/trunk_guard.tcl
set_thread_count $threads

# the port budgets' RVT buffer, as updated
proc read_driver_liberty {corners} {
  global kit_update_dir
  foreach corner $corners {
    read_liberty -corner $corner [glob $kit_update_dir/lib/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
  }
  set_dont_use *_ASAP7_75t_R
}

set start_odb $::env(KIT_ECO_START)
set eco_corners {SS TT FF}

# Setup is repaired to the post-route ECO's margin. With 10 ps, release
# 1.4's top ECO repaired to +11.6 ps on estimates, above that margin, and
# once routed and extracted its worst path, from u_dispatch.dst_count[0]_reg
# to the enable of u_intake.g_skid[0]'s clock gate through a split of a
# banned gate (_22199__kit_0), read -1.5 ps at sign-off. The routed results
# of the top's ECOs moved by 14 ps either way against the repaired figures
# (release 1.3's kit update +11.2 to +25.3 ps, release 1.4's kit update
# +11.6 to -2.8 ps and its post-route ECO +46.4 to +32.4 ps).
set eco_setup_margin $setup_margin

# fill as in the final stage, then the final files on the updated rules
proc kit_eco_finish {label} {
  global build_dir kit_rules eco_corners kit_tech_lef kit_cell_lefs bank_lef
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
  puts $channel [concat $kit_tech_lef $kit_cell_lefs [file normalize $bank_lef]]
  close $channel

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_rules
  write_spef $build_dir/final.spef
  eco_read_spef $eco_corners $build_dir/final.spef
  eco_report_timing $label $eco_corners
}

# The stage runs in one session, and a second session of this script, the
# hold pass below, runs on its result when hold, slew, capacitance or the
# clock window misses on the extracted wires.
set hold_pass [expr {[info exists ::env(SCU_KIT_ECO_HOLD_PASS)] && $::env(SCU_KIT_ECO_HOLD_PASS) ne ""}]
if {$hold_pass} {
  read_db $build_dir/final.odb
  eco_clear_rules
} else {
  # the signed-off wires on the updated rules
  set start [clock seconds]
  eco_extract $start_odb $kit_rules $build_dir/eco_input.spef
  puts "eco: extraction [expr {[clock seconds] - $start}] s"

  read_db $start_odb
  eco_clear_rules
  eco_snapshot
  kit_swap_apply [kit_swap_read $::env(KIT_SWAPS)]
}

read_kit_liberty $eco_corners {}
read_driver_liberty $eco_corners
read_bank_liberty $eco_corners
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
set_dont_use [concat $kit_dont_use $kit_banned]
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

# Starting point: the replaced cells on the signed-off wires, extracted on
# the updated rules, with the partitions' ECO views and placement estimates
# for the nets of the split gates.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement

# Hold pass, as in the top's post-route ECO: the extraction of the result
# for every net, slew and hold repaired again, and only the changed nets
# routed again. Slew comes first because a development run of this stage
# left one data pin at 390.8 ps at SS once extracted (sign-off's
# electrical check). Hold is repaired to 10 ps: with 5 ps, the release run
# left a scan input at 5.9 ps at SS, and the routing of the pass's changed
# nets moved it to -0.8 ps.
set hold_pass_margin 10

if {$hold_pass} {
  set channel [open $build_dir/kit_eco_hold.todo]
  set todo [read $channel]
  close $channel
  puts "eco hold pass $::env(SCU_KIT_ECO_HOLD_PASS): for [join [split [string trim $todo] \n] {, }]"
  eco_read_spef $eco_corners $build_dir/final.spef
  eco_report_timing "hold pass before" $eco_corners
  set start [clock seconds]
  eco_snapshot

  # the trims again on the extraction when the clock window was missed, as
  # in the top's post-route ECO
  if {[hold_pass_trims $::env(SCU_KIT_ECO_HOLD_PASS) $todo]} {
    proc hold_trim_reread {} {
      global eco_corners build_dir
      estimate_parasitics -placement
      eco_read_spef $eco_corners $build_dir/final.spef
    }
    set prefix kit_hold$::env(SCU_KIT_ECO_HOLD_PASS)_trim_
    trim_report "hold pass start"
    set trims [trim_pins $trim_step [lindex $clock_buffers end] $prefix 0 hold_trim_reread]
    incr trims [trim_leaves $trim_window $trim_step [lindex $clock_buffers end] $prefix $trims hold_trim_reread]
    puts "eco hold pass trim: $trims buffers added"
  }

  repair_design -slew_margin 20
  repair_timing -hold -hold_margin $hold_pass_margin -setup_margin [hold_pass_setup_margin $::env(SCU_KIT_ECO_HOLD_PASS) $eco_setup_margin]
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
  set_thread_count $threads
  puts "eco hold pass: [kit_banned_count $kit_banned] banned instances left"
  kit_eco_finish "hold pass after"
  hold_pass_todo $build_dir/kit_eco_hold.todo "eco hold pass $::env(SCU_KIT_ECO_HOLD_PASS)" [concat [hold_pass_misses] [clock_window_misses]]
  exit
}

eco_read_spef $eco_corners $build_dir/eco_input.spef
eco_report_timing start $eco_corners

# clock leaves first, so that hold repair sees the clock they give
eco_clock_slew 55.0
# estimates again after the edit, or repair stops with EST-0104
estimate_parasitics -placement
eco_read_spef $eco_corners $build_dir/eco_input.spef

# The sized clock drivers and the raised capacitance move the arrivals that
# the signed-off trim balanced, so the partition clock pins and the leaves
# are trimmed again on the updated wires. On the development top of a23cd37
# the pins had spread from 10.9 to 28.6 ps.
proc kit_trim_reread {} {
  global eco_corners build_dir
  estimate_parasitics -placement
  eco_read_spef $eco_corners $build_dir/eco_input.spef
}
trim_report start
set kit_trims [trim_pins $trim_step [lindex $clock_buffers end] kit_trim_ 0 kit_trim_reread]
incr kit_trims [trim_leaves $trim_window $trim_step [lindex $clock_buffers end] kit_trim_ $kit_trims kit_trim_reread]
set untrims [untrim_setup $eco_setup_margin $trim_step kit_trim_reread]
puts "eco trim: $kit_trims buffers added, $untrims trims for setup taken out"

# repair, with the slew margin of the top's post-route ECO
set start [clock seconds]
repair_design -slew_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
eco_report_timing repaired $eco_corners
eco_place
check_placement -verbose
# signal nets stay off the tracks beside the trunk's runs, as in the
# post-route ECO
set guarded [trunk_guard_begin]
set dirty [expr {[eco_release_wires_keep_clocks] + $guarded}]
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
eco_cover_guides
global_connect
puts "eco: repair and placement [expr {[clock seconds] - $start}] s"

# routing alone runs on eight threads, as in the route stage
set start [clock seconds]
set_thread_count 8
eco_route $build_dir/eco_drc.rpt
trunk_guard_audit route
trunk_guard_remove
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
set_thread_count $threads
puts "eco: [kit_banned_count $kit_banned] banned instances left"

kit_eco_finish after

# The hold pass runs in a session of its own on the written database, when
# a corner's hold lies below the floor, a pin misses its slew or
# capacitance limit, or the clock window is missed on the extracted wires.
# The make rule starts it when this session leaves kit_eco_hold.todo behind,
# so that the two sessions do not hold the design in memory at the same
# time (29.5 GB in the release run).
hold_pass_todo $build_dir/kit_eco_hold.todo eco [concat [hold_pass_misses] [clock_window_misses]]
