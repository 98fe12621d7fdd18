source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/place.odb
read_kit_liberty $corners {}
read_driver_liberty $corners
read_bank_liberty $corners
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
estimate_parasitics -placement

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
  if {[string match TAPCELL* $name]} {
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

set report [open $build_dir/place.rpt w]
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
puts $report ""
close $report

# worst paths, setup at the slow corner and hold at the fast one
report_checks -corner SS -path_delay max -group_path_count 5 -format end >> $build_dir/place.rpt
report_checks -corner FF -path_delay min -group_path_count 5 -format end >> $build_dir/place.rpt
report_checks -corner SS -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $build_dir/place.rpt
report_checks -corner FF -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $build_dir/place.rpt

# picture of the cells and partitions, without the supply grid, whose vias
# would cover the bands
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $build_dir/place.def
set channel [open $build_dir/place.lefs w]
puts $channel [concat $kit_tech_lef $kit_cell_lefs [file normalize $bank_lef]]
close $channel
