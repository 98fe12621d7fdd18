source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/kit_update.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads

# Views of the kit-update ECO for the top's own ECO, on the updated kit,
# one corner a session and from an SDC without driving cells, as for the
# signed-off partition.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
set sdc $views_dir/$design.$corner.sdc
set channel [open $sdc w]
foreach line [split [read [open constraints/$design.func.sdc]] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel

read_db $build_dir/final.odb
read_kit_liberty [list $corner] $sram_master
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
