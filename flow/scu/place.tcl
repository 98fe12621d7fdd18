source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# buffers added by the placer join the supply nets
global_connect

write_db $build_dir/place.odb
