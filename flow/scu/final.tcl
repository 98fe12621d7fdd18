source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/eco.odb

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

# Verilog gives instances and nets one name space, so a name that the
# database keeps apart would make the netlist unreadable.
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] names are both an instance and a net: [lrange $clashes 0 9]"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# LEFs for the stream
set channel [open $build_dir/final.lefs w]
puts $channel [concat $kit_tech_lef $kit_cell_lefs [file normalize $bank_lef]]
close $channel
