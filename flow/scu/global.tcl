source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/pdn.odb
read_kit_liberty $corners {}
read_driver_liberty $corners
read_bank_liberty $corners
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# Timing-driven placement. The pads keep pin access around each cell.
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# The regions steer global placement only. Repair buffers would join no
# group and find no room inside a region, so the regions go before repair
# and legalization, which moves cells by little.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# buffers added by the placer join the supply nets
global_connect

write_db $build_dir/global.odb
