source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/pdn.odb
read_kit_liberty $corners $sram_master
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# Timing-driven placement. The pads keep pin access around each cell.
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# buffers added by the placer join the supply nets
global_connect

write_db $build_dir/global.odb
