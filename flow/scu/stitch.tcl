source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [[$block getDieArea] yMax]

# The clock port that reaches a pin, through buffers, inverters and clock
# gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 50} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Chain 16 takes the top's clk flops and chain 17 its mgmt_clk flops, so no
# chain mixes clocks. The common stitcher splits all flops by place, so the
# top orders its two chains here: in horizontal bands of 5 um from north to
# south, turning at the end of each band.
set domains {clk {} mgmt_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set row [expr {int(($top - $y) / (5.0 * $dbu))}]
  dict lappend domains $root [list $inst $row [expr {$row % 2 ? -$x : $x}]]
}

foreach {clock chain} {clk 16 mgmt_clk 17} {
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 [dict get $domains $clock]]]
  set input [$block findBTerm "scan_in\[$chain\]"]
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

  # The RTL ties the scan output low, so its tie cell goes.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
        odb::dbNet_destroy $old
        break
      }
    }
  }
  puts "stitch: chain $chain, [llength $ordered] $clock flops"
}

# buffers added by the placer join the supply nets
global_connect

write_db $build_dir/stitch.odb
