# Holds the placed top and its flow settings to the floorplan and scan
# targets. Exits with 1 on the first run that finds a fault, and names each.
source flow/scu/config.tcl

set placed_odb $build_dir/place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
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

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
check [expr {abs($die_width / $die_height - 5.0) < 0.05}] \
  [format "outline %.1f x %.1f um has a 5:1 aspect (%.3f)" $die_width $die_height [expr {$die_width / $die_height}]]

# partitions: eight in one row, in index order, fixed, channels of at most 12 um
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [plain [$inst getName]] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
check [expr {[llength $banks] == 8}] "8 instances of $bank_master ([llength $banks])"
set rows {}
set previous ""
foreach pair $banks {
  lassign $pair name inst
  set box [$inst getBBox]
  lappend rows [$box yMin]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {[$inst getOrient] eq "R0"}] "$name is R0 ([$inst getOrient])"
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    check [expr {$channel > 0 && $channel <= 12.0}] [format "channel west of %s is %.3f um, at most 12" $name $channel]
  }
  set previous $inst
}
check [expr {[llength [lsort -unique $rows]] == 1}] "partitions share one row"
set first_box [[lindex $banks 0 1] getBBox]
set south_band [um [$first_box yMin]]
set north_band [expr {$die_height - [um [$first_box yMax]]}]
check [expr {abs($north_band - $south_band) < 0.01 && $north_band >= 15.0}] \
  [format "north and south bands are equal and at least 15 um (%.2f, %.2f)" $north_band $south_band]

# keep-outs: no standard cell on a partition or within the keep-out around it
set keepout 1.08
foreach pair $banks {
  lassign $pair name inst
  set box [$inst getBBox]
  set margin [expr {round($keepout * $dbu)}]
  set intruders {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
        [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
      lappend intruders [plain [$other getName]]
    }
  }
  check [expr {[llength $intruders] == 0}] \
    "keep-out of $name is free of cells ([llength $intruders] inside [lrange $intruders 0 2])"
}

# spine stages in the north band, above the boundary of partitions 1 and 2
# and of 5 and 6, within 5 um for legalization
proc middle {pair} {
  set box [[lindex $pair 1] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set north_floor [$first_box yMax]
foreach {spine west east} {u_spine_west 1 2 u_spine_east 5 6} {
  set low [expr {[middle [lindex $banks $west]] - 5 * $dbu}]
  set high [expr {[middle [lindex $banks $east]] + 5 * $dbu}]
  set outside {}
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$spine." [plain [$inst getName]]] != 0 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    lassign [$inst getLocation] x y
    if {$x < $low || $x > $high || $y < $north_floor} {
      lappend outside [plain [$inst getName]]
    }
  }
  check [expr {$count > 0 && [llength $outside] == 0}] \
    "$spine registers above partitions $west and $east ($count, [llength $outside] outside [lrange $outside 0 2])"
}

# pins: streams, clocks and resets in the middle third of their edge, scan
# pins above or below their partition, every pin on the die edge at M7 or below
proc pin_box {name} {
  global block
  set term [$block findBTerm $name]
  if {$term eq "NULL" || ![llength [$term getBPins]]} {
    return ""
  }
  return [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
}
set middle_low [expr {$die_width / 3}]
set middle_high [expr {2 * $die_width / 3}]
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set edge N
  if {[regexp {^(ex_|mgmt_|scan_out)} $name]} {
    set edge S
  }
  set shape [pin_box $name]
  if {$shape eq ""} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  if {($edge eq "N" && [$shape yMax] != [$die yMax]) || ($edge eq "S" && [$shape yMin] != [$die yMin])} {
    lappend misplaced "$name (edge)"
  }
  if {[layer_number [[$shape getTechLayer] getName]] > 7} {
    lappend misplaced "$name (layer)"
  }
  if {[regexp {^(lk_|ex_|clk$|mgmt_clk$|mgmt_rst_n$)} $name] && ($x < $middle_low || $x > $middle_high)} {
    lappend misplaced "$name (middle third)"
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16} {
    set box [[lindex $banks [expr {$chain / 2}] 1] getBBox]
    if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} {
      lappend misplaced "$name (not at partition [expr {$chain / 2}])"
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges and spans ([llength $misplaced] misplaced [lrange $misplaced 0 3])"

# layers: signal routing up to M7, supply straps on M8 and M9 only
lassign $route_layers bottom_layer top_layer
check [expr {[layer_number $top_layer] <= 7}] "routing layers $bottom_layer to $top_layer end at M7 or below"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
        [layer_number [[$decoder getLayer] getName]] > 7} {
      lappend high [plain [$net getName]]
      break
    }
  }
}
check [expr {[llength $high] == 0}] "no signal wire above M7 ([llength [lsort -unique $high]] nets)"

# grid: M8 straps of each supply cross every partition at most 15 um apart
foreach supply {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8" && [um [$shape getDX]] > $die_width / 2} {
        lappend centres [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  set centres [lsort -real -unique $centres]
  set inside {}
  foreach y $centres {
    if {$y > [um [$first_box yMin]] && $y < [um [$first_box yMax]]} {
      lappend inside $y
    }
  }
  set widest 0.0
  set last [um [$first_box yMin]]
  foreach y [concat $inside [um [$first_box yMax]]] {
    set widest [expr {max($widest, $y - $last)}]
    set last $y
  }
  check [expr {[llength $inside] > 0 && $widest <= 15.0}] \
    [format "%s M8 straps over the partitions: %d, widest gap %.2f um, at most 15" $supply [llength $inside] $widest]
}

# scan: every flop is a scan flop but the synchronizers, and every scan
# enable is driven from scan_en through buffers
set enable_net [[$block findBTerm scan_en] getNet]
set scan 0
set plain_flops {}
set unreached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {![regexp {sync\.(capture|data_out|settled)_reg$} $name]} {
      lappend plain_flops $name
    }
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
    lappend unreached $name
  }
}
check [expr {$scan > 0}] "scan flops present ($scan)"
check [expr {[llength $plain_flops] == 0}] "no flop without scan but the synchronizers ([llength $plain_flops] [lrange $plain_flops 0 3])"
check [expr {[llength $unreached] == 0}] "every scan enable is driven from scan_en ([llength $unreached] not [lrange $unreached 0 3])"

# chains 16 and 17, traced back from their scan outputs through buffers and
# flops, each in one clock domain
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set chained 0
foreach index {16 17} {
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
check [expr {$chained == $scan}] "chains 16 and 17 hold every scan flop of the top ($chained of $scan)"

if {$faults} {
  puts "check_top_floorplan: $faults fault(s)"
  exit 1
}
puts "check_top_floorplan: all passed"
