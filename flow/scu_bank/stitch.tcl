source flow/common/scan_stitch.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/global.odb

# chain 0 takes the west half (source sub-banks), chain 1 the east half
scan_stitch {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}

# buffers added by the placer join the supply nets
global_connect

write_db $build_dir/stitch.odb
