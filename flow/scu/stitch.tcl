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

  # The RTL ties the scan output low. The cells that drove it, a tie cell
  # and the buffer that synthesis may put behind it, are left without a load
  # and go, or the netlist would keep a second driver under the port's name.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  set unloaded {}
  if {$old ne "NULL"} {
    lappend unloaded [$old getName]
  }
  while {[llength $unloaded]} {
    set old [$block findNet [lindex $unloaded 0]]
    set unloaded [lrange $unloaded 1 end]
    if {$old eq "NULL" || [llength [$old getBTerms]]} continue
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend unloaded [[$input getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }
  puts "stitch: chain $chain, [llength $ordered] $clock flops"
}

# buffers added by the placer join the supply nets
global_connect

write_db $build_dir/stitch.odb
