source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/place.odb
read_kit_liberty $corners $sram_master
read_sdc constraints/$design.func.sdc
set_kit_parasitics
estimate_parasitics -placement

set report $build_dir/place.rpt
set channel [open $report w]

# cells by kind, taps apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {cells 0 flops 0 scan 0 gates 0 buffers 0 slvt 0 taps 0 macros 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr count(macros)
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr count(taps)
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr count(cells)
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    SDF* {incr count(flops); incr count(scan)}
    DFF* {incr count(flops)}
    ICG* {incr count(gates)}
    BUF* - HB* {incr count(buffers)}
  }
  if {[string match *_SL $name]} {
    incr count(slvt)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $channel "Cells"
puts $channel [format "  placed cells        %6d  (taps %d, macros %d apart)" $count(cells) $count(taps) $count(macros)]
puts $channel [format "  flops               %6d  (scan %d)" $count(flops) $count(scan)]
puts $channel [format "  clock gates         %6d" $count(gates)]
puts $channel [format "  buffers             %6d" $count(buffers)]
puts $channel [format "  SLVT                %6d  (%.1f %%)" $count(slvt) [expr {100.0 * $count(slvt) / $count(cells)}]]
puts $channel [format "  cell area           %8.1f um2" $cell_area]
puts $channel [format "  core                %8.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $channel [format "  utilization         %8.1f %%  (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

puts $channel "\nSlack at placement (ps, func mode, 5% OCV, ideal clock)"
puts $channel [format "  %-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $channel [format "  %-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

set loop [lindex [find_timing_paths -path_delay max -scenes SS \
  -from [get_cells -hierarchical $merge_loop_start] -to [get_pins -hierarchical $merge_loop_end]] 0]
set loop_start [get_full_name [[[$loop path] start_path] pin]]
puts $channel "\nMerge loop at SS (ps, budget $merge_loop_budget)"
puts $channel [format "  arrival             %8.1f" [expr {1e12 * [$loop data_arrival_time]}]]
puts $channel "  from                [regsub {/[^/]+$} $loop_start {}]"
puts $channel "  to                  [get_full_name [$loop pin]]"
close $channel

report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes SS -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes FF -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_def $build_dir/place.def
exec klayout -zz -r flow/common/image.py -rd def_file=$build_dir/place.def -rd png=$build_dir/place.png \
  -rd width=1200 -rd lefs=[join [concat $kit_tech_lef $kit_cell_lefs [kit_macro_lef $sram_master]]]
