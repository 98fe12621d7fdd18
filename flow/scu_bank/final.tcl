source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu_bank/config.tcl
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

# The top's drop analysis loads a hardened block at the middle of each shape
# of its supply pins, so the M5 straps go into the pins in pieces centred on
# the top's M8 crossings (VDD 3 um and VSS 9 um above the lower edge, then
# every 12 um). Whole straps loaded each one 3.4 um of strap away from the
# nearest crossing, a piece that this level's analysis already counts.
set block [ord::get_db_block]
set m8_pitch 12.0
foreach {net_name first_m8} {VDD 3.0 VSS 9.0} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x_low y_low x_high y_high
        set low $y_low
        if {[$layer getName] eq $supply_layer} {
          for {set y [expr {$first_m8 + $m8_pitch}]} {[ord::microns_to_dbu $y] < $y_high} {set y [expr {$y + $m8_pitch}]} {
            set high [ord::microns_to_dbu [expr {$y - $m8_pitch / 2}]]
            if {$high > $low} {
              odb::dbBox_create $bpin $layer $x_low $low $x_high $high
              set low $high
            }
          }
        }
        odb::dbBox_create $bpin $layer $x_low $low $x_high $y_high
      }
      $bpin setPlacementStatus $status
    }
  }
}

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
