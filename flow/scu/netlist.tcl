source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/scan_swap.tcl
source flow/scu/config.tcl
set_thread_count $threads

read_kit_lefs {}
read_lef $bank_lef
read_verilog $build_dir/synth.v
link_design $design

# Synchronizer flops keep their plain flop, so that no chain passes through a
# first stage. The reset synchronizers have an asynchronous clear and are
# never swapped.
scan_swap scan_en {*sync.capture_reg *sync.data_out_reg}

write_db $build_dir/synth.odb
