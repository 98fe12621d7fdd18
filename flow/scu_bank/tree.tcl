source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/scan_reorder.tcl
source flow/common/clock_trim.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/place.odb
read_kit_liberty $corners $sram_master
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# LVT buffers, sized up toward the root
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The platform gives clock wires the resistance of M1 to M3. The tree is
# routed on M5, which has about a third of it.
set clock_layer M5
set_wire_rc -clock -layer $clock_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets

# The registers behind some clock gates came out about 45 ps ahead of the
# median, most of the partition's spread, which the flat skew limit
# shares with the top.
set_propagated_clock [all_clocks]
clock_trim clk SS BUFx4_ASAP7_75t_L 12

scan_reorder {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}

# buffers added by the tree join the supply nets
global_connect
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

write_db $build_dir/tree.odb
