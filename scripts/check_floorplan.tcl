source flow/scu_bank/config.tcl

set placed_odb $build_dir/place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
set floorplan_odb $build_dir/floorplan.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}

set faults 0
proc check {ok message} {
  global faults
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr faults
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# utilization at the start, from the floorplan checkpoint
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set block [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([microns $block [$core dx]] * [microns $block [$core dy]])}]
set outline [$block getDieArea]
check [expr {abs([microns $block [$outline dx]] - $die_width) < 0.001 && abs([microns $block [$outline dy]] - $die_height) < 0.001}] \
  [format "outline %.3f x %.3f um is the fixed %.3f x %.3f um" [microns $block [$outline dx]] [microns $block [$outline dy]] $die_width $die_height]
check [expr {abs($utilization - 53.0) <= 1.5}] \
  [format "start utilization %.1f%% is within 1.5 points of 53%%" $utilization]

read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]

# srams: flush with a side edge, pins inward, sub-banks in order
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend named [list [$inst getName] $inst]
  }
}
set srams {}
foreach pair [lsort -dictionary -index 0 $named] {
  lappend srams [lindex $pair 1]
}
check [expr {[llength $srams] == 4}] "4 instances of $sram_master ([llength $srams])"
set index 0
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  set side [expr {$index < 2 ? "west" : "east"}]
  if {$side eq "west"} {
    check [expr {[$box xMin] == [$die xMin]}] "$name is flush with the west edge"
    check [expr {[$inst getOrient] eq "MY"}] "$name on the west edge is MY ([$inst getOrient])"
  } else {
    check [expr {[$box xMax] == [$die xMax]}] "$name is flush with the east edge"
    check [expr {[$inst getOrient] eq "R0"}] "$name on the east edge is R0 ([$inst getOrient])"
  }
  if {$index % 2 == 1} {
    set upper [lindex $srams [expr {$index - 1}]]
    check [expr {[[$upper getBBox] yMin] > [$box yMax]}] "[$upper getName] stands north of $name"
  }
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  incr index
}

# Keep-outs: no row in the sram's box grown by the keep-out, and once the
# placement is legal, no standard cell either. Global placement still lets
# cells overlap the edge of a keep-out, so cells are judged only then.
check [expr {$sram_keepout_x >= 1.0 && $sram_keepout_y >= 0.5}] \
  "keep-out settings are at least 1.0 x 0.5 um ($sram_keepout_x x $sram_keepout_y)"
set legal [expr {![catch {check_placement}]}]
if {!$legal} {
  puts "note  placement is not legal yet, so cells in keep-outs are not judged"
}
foreach inst $srams {
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x_low [expr {[$box xMin] - round($sram_keepout_x * $dbu)}]
  set x_high [expr {[$box xMax] + round($sram_keepout_x * $dbu)}]
  set y_low [expr {[$box yMin] - round($sram_keepout_y * $dbu)}]
  set y_high [expr {[$box yMax] + round($sram_keepout_y * $dbu)}]
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x_low && [$area xMin] < $x_high && [$area yMax] > $y_low && [$area yMin] < $y_high} {
      incr rows
    }
  }
  check [expr {$rows == 0}] "keep-out of [$inst getName] holds no row ($rows)"
  if {!$legal} {
    continue
  }
  set intruders {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x_low && [$cell xMin] < $x_high && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
      lappend intruders [$other getName]
    }
  }
  check [expr {[llength $intruders] == 0}] \
    "keep-out of [$inst getName] is free of cells ([llength $intruders] inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}])"
}

# pins: operations, credits, status, clock, reset and scan in on the north
# edge, records and scan out on the south, all on M5
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge N
  if {[string match rec_* $name] || [string match scan_out* $name]} {
    set edge S
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne $pin_layer} {
        lappend wrong_layer $name
      }
      if {($edge eq "N" && [$shape yMax] != [$die yMax]) || ($edge eq "S" && [$shape yMin] != [$die yMin])} {
        lappend misplaced $name
      }
    }
  }
}
check [expr {$pin_layer eq "M5"}] "pin layer setting is M5 ($pin_layer)"
check [expr {[llength $misplaced] == 0}] "signal pins on their edges ([llength $misplaced] misplaced [lrange $misplaced 0 3])"
check [expr {[llength $wrong_layer] == 0}] "signal pins on $pin_layer ([llength $wrong_layer] elsewhere [lrange $wrong_layer 0 3])"

# layers: routing settings and every drawn wire at M5 or below
lassign $route_layers bottom_layer top_layer
check [expr {[layer_number $top_layer] <= 5 && [layer_number $bottom_layer] >= 1}] \
  "routing layers $bottom_layer to $top_layer lie within M1 to M5"
check [expr {[layer_number $supply_layer] <= 5}] "supply pins on $supply_layer, at M5 or below"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > 5} {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[layer_number [[$shape getTechLayer] getName]] > 5} {
        lappend high [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high] == 0}] "no wire or pin above M5 ([llength [lsort -unique $high]] nets [lrange [lsort -unique $high] 0 3])"

# scan: every flop is a scan flop whose enable reaches scan_en through buffers
set enable_net [[$block findBTerm scan_en] getNet]
set scan 0
set plain {}
set unreached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain [$inst getName]
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  incr scan
  set net [[$inst findITerm SE] getNet]
  set hops 0
  while {$net ne "NULL" && $net ne $enable_net && $hops < 100} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr hops
  }
  if {$net ne $enable_net} {
    lappend unreached [$inst getName]
  }
}
check [expr {$scan > 0}] "scan flops present ($scan)"

# chains, traced back from each scan output through buffers and flops
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set chained 0
foreach index {0 1} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set start ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set start [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  check [expr {$start eq "scan_in\[$index\]" && $flops > 0}] \
    "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($flops flops, starts at [expr {$start eq "" ? "no port" : $start}])"
  incr chained $flops
}
check [expr {$chained == $scan}] "the chains hold every scan flop ($chained of $scan)"
check [expr {[llength $plain] == 0}] "no flop or latch without scan ([llength $plain] [lrange $plain 0 3])"
check [expr {[llength $unreached] == 0}] "every scan enable is driven from scan_en ([llength $unreached] not [lrange $unreached 0 3])"

if {$faults} {
  puts "check_floorplan: $faults fault(s)"
  exit 1
}
puts "check_floorplan: all passed"
