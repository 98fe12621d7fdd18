source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
source flow/scu/clock.tcl
set_thread_count $threads

# placement by default, or a later stage by name
set stage place
if {[info exists ::env(SCU_STAGE)] && $::env(SCU_STAGE) ne ""} {
  set stage $::env(SCU_STAGE)
}
set tree_built [expr {$stage ni {global repair place}}]
read_db $build_dir/$stage.odb
read_kit_liberty $corners {}
read_driver_liberty $corners
read_bank_liberty $corners
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
if {$stage in {route final}} {
  # The kit has one set of extraction rules. The SPEF is read for each
  # corner by name, because a single read leaves the fast corner's hold a
  # few ps off sign-off's.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$stage.spef
  }
} else {
  if {$tree_built} {
    set_wire_rc -clock -layer $clock_layer
  }
  estimate_parasitics -placement
}

# the top's own cells, taps apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 flops 0 gates 0 buffers 0 slvt 0 taps 0}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}

set report [open $build_dir/$stage.rpt w]
foreach corner $corners {
  set setup [expr {1e12 * [sta::worst_slack_scene $corner max]}]
  set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $corner min]}]
  set hold_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]
  puts $report [format "%-2s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
    $corner $setup $setup_total $hold $hold_total]
}
puts $report [format "cells %d (flops %d, clock gates %d, buffers and inverters %d), SLVT %.1f %%, area %.0f um2, taps and end caps %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] $area [dict get $counts taps]]

# Clock arrival at every register. A partition's own registers lie between
# its clock pin's arrival plus the least and the greatest insertion delay of
# its view.
if {$tree_built} {
  foreach clock {clk mgmt_clk} {
    foreach corner $corners {
      lassign [clock_arrivals $clock $corner] own banks
      set early [tcl::mathfunc::min {*}$own]
      set late [tcl::mathfunc::max {*}$own]
      puts $report [format "%-8s %-2s top registers %5d, arrival %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" \
        $clock $corner [llength $own] $early $late [mean $own] [expr {$late - $early}]]
      if {[llength $banks]} {
        lassign [bank_insertion $corner] least greatest
        set bank_early [expr {[tcl::mathfunc::min {*}$banks] + $least}]
        set bank_late [expr {[tcl::mathfunc::max {*}$banks] + $greatest}]
        puts $report [format "%-8s %-2s partition pins %4d, arrival %6.1f to %6.1f ps, their registers %6.1f to %6.1f, flat spread %5.1f" \
          $clock $corner [llength $banks] [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks] \
          $bank_early $bank_late [expr {max($late, $bank_late) - min($early, $bank_early)}]]
      }
    }
  }
}
puts $report ""
close $report
if {$tree_built} {
  foreach corner $corners {
    report_clock_skew -setup -corner $corner -digits 1 >> $build_dir/$stage.rpt
  }
}

# worst paths, setup at the slow corner and hold at the fast one
report_checks -corner SS -path_delay max -group_path_count 5 -format end >> $build_dir/$stage.rpt
report_checks -corner FF -path_delay min -group_path_count 5 -format end >> $build_dir/$stage.rpt
report_checks -corner SS -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $build_dir/$stage.rpt
report_checks -corner FF -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $build_dir/$stage.rpt

# picture of the cells and partitions, without the supply grid, whose vias
# would cover the bands
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
# A routed stage keeps its own DEF, so its picture gets a file apart.
set image $build_dir/$stage
if {$stage ne "place"} {
  set image $build_dir/${stage}_image
}
write_def $image.def
set channel [open $image.lefs w]
puts $channel [concat $kit_tech_lef $kit_cell_lefs [file normalize $bank_lef]]
close $channel
