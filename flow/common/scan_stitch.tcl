# Flops are split between the chains by x, west to east. Each chain runs in
# horizontal bands from north to south and turns at the end of each band,
# starting at the end nearer its scan input pin. The scan output port leaves
# its old driver (the RTL ties it low) for the last flop of the chain.
proc scan_stitch {scan_inputs scan_outputs {band 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[$block getDieArea] yMax]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set chains [llength $scan_inputs]
  set size [expr {int(ceil(double([llength $flops]) / $chains))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

    set input [$block findBTerm [lindex $scan_inputs $chain]]
    set pin_x [[lindex [$input getBPins] 0] getBBox]
    set pin_x [expr {([$pin_x xMin] + [$pin_x xMax]) / 2}]
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    set flip [expr {$pin_x > $sum / max(1, [llength $members])}]

    # serpentine order
    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set row [expr {int(($top - $y) / ($band * $dbu))}]
      set along [expr {($row + $flip) % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$input getName]]
      $input connect $net
    }
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    set output [$block findBTerm [lindex $scan_outputs $chain]]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    puts "scan_stitch: chain $chain, [llength $ordered] flops, [$input getName] to [lindex $scan_outputs $chain]"
  }
}
