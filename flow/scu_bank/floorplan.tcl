source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/scan_swap.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads

read_kit_lefs $sram_master
read_kit_liberty $synth_corner $sram_master
read_verilog $build_dir/synth.v
link_design $design

# the partition has no synchronizer, so every flop is swapped
scan_swap scan_en

# One row is left free at the top and bottom, because pdngen drops the vias
# of a rail that lies on the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [format %.3f $die_width]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_margin $core_width [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
set channel [open $build_dir/floorplan.txt w]
puts $channel [format "cells          %d" $cells]
puts $channel [format "cell area      %.1f um2" $cell_area]
puts $channel [format "sram area      %.1f um2" $sram_area]
puts $channel [format "core           %.3f x %.3f um" $core_width $core_height]
puts $channel [format "utilization    %.1f %%" [expr {100 * $utilization}]]
close $channel
puts [read [open $build_dir/floorplan.txt]]

write_db $build_dir/floorplan.odb
