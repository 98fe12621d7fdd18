# partitions in one row, u_bank0 at the west end
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no index"
  }
  lappend banks [list $index $inst]
}
if {[llength $banks] != 8} {
  error "found [llength $banks] $bank_master instances, expected 8"
}

foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set x [expr {$end_margin + $index * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $band] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$inst getName] $x $band]
}
