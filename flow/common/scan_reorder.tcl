# The pin of the next link that a net reaches through buffers: a scan input,
# or the scan output port named in port.
proc scan_next {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return {}
}

# After the clock tree, each chain keeps its flops but is ordered again by
# their clock leaf: leaves in bands of 10 um from north to south, the flops
# of one leaf in bands of 5 um. Neighbours on one leaf share their clock
# arrival, so the shift paths need few hold buffers. Buffers that the shift
# paths no longer use are removed.
proc scan_reorder {scan_inputs scan_outputs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[$block getDieArea] yMax]

  foreach scan_input $scan_inputs scan_output $scan_outputs {
    set input [$block findBTerm $scan_input]
    set members {}
    set link [scan_next [$input getNet] $scan_output]
    while {[lindex $link 0] eq "flop"} {
      lappend members [lindex $link 1]
      set link [scan_next [[[lindex $link 1] findITerm QN] getNet] $scan_output]
    }
    if {[lindex $link 0] ne "port" || [llength $members] == 0} {
      error "scan_reorder: chain from $scan_input does not reach $scan_output"
    }
    set first_net [[[lindex $members 0] findITerm SI] getNet]

    # the pin on the last flop's output net that leads to the scan output
    set last_net [[[lindex $members end] findITerm QN] getNet]
    set tail ""
    foreach iterm [$last_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && \
          [lindex [scan_next [[$inst findITerm Y] getNet] $scan_output] 0] eq "port"} {
        set tail $iterm
      }
    }
    if {$tail eq "" && [$block findBTerm $scan_output] ni [$last_net getBTerms]} {
      error "scan_reorder: no path from the last flop to $scan_output"
    }

    set pin [[lindex [$input getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    set flip [expr {$pin_x > $sum / max(1, [llength $members])}]

    set keyed {}
    foreach inst $members {
      set driver ""
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "scan_reorder: no clock driver for [$inst getName]"
      }
      lassign [$driver getLocation] leaf_x leaf_y
      set leaf_row [expr {int(($top - $leaf_y) / (10.0 * $dbu))}]
      set leaf_along [expr {($leaf_row + $flip) % 2 ? -$leaf_x : $leaf_x}]
      lassign [$inst getLocation] x y
      set row [expr {int(($top - $y) / (5.0 * $dbu))}]
      set along [expr {($row + $flip) % 2 ? -$x : $x}]
      lappend keyed [list $inst $leaf_row $leaf_along [$driver getName] $row $along]
    }
    set ordered [lsort -integer -index 5 $keyed]
    set ordered [lsort -integer -index 4 $ordered]
    set ordered [lsort -index 3 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set net $first_net
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      set net [[$inst findITerm QN] getNet]
    }
    if {$tail ne ""} {
      $tail disconnect
      $tail connect $net
    } else {
      set output [$block findBTerm $scan_output]
      $output disconnect
      $output connect $net
    }
    puts "scan_reorder: chain from $scan_input, [llength $ordered] flops"
  }

  # buffers left without a load
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set found 1
    }
  }
  puts "scan_reorder: $removed buffers removed"
}
