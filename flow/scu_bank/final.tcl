source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/route.odb

# Decap cells fill the wide gaps, which keeps the instance count down and
# adds capacitance to the grid. The placer fills beside each threshold's
# implant with cells of that threshold, so both sets are given.
set fill_cells {}
foreach threshold {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$threshold
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# database and DEF first, because extraction drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# LEFs for the GDS stream
set channel [open $build_dir/final.lefs w]
puts $channel [concat $kit_tech_lef $kit_cell_lefs [kit_macro_lef $sram_master]]
close $channel

# parasitics for the views, from the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
