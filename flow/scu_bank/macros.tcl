source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 $sram_master, found [llength $srams]"
}

# Sub-banks 0 and 1 (source port) stack on the west edge, 2 and 3
# (destination port) on the east edge, the lower number to the north. West
# macros are mirrored so that every pin edge faces the logic. The three
# vertical gaps are equal, and y stays on the M4 track pitch so that the
# macro pins sit on tracks.
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set gap [expr {($die_height - 2 * $sram_height) / 3}]
set m4_pitch 0.048
set south_y [expr {round($gap / $m4_pitch) * $m4_pitch}]
set north_y [expr {floor(($die_height - $gap - $sram_height) / $m4_pitch) * $m4_pitch}]
set east_x [expr {$die_width - $sram_width}]

set slots [list \
  [list 0 $north_y MY] \
  [list 0 $south_y MY] \
  [list $east_x $north_y R0] \
  [list $east_x $south_y R0]]

foreach name $srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %8.3f %8.3f %s" $name $x $y $orientation]
}

write_db $build_dir/macros.odb
