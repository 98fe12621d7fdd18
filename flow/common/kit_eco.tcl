# Replacements for the banned cells, as scripts/kit_swap.py writes them:
# "swap BANNED CELL ..." or "split BANNED CELL:PIN=SOURCE,... ... width ...".
proc kit_swap_read {file} {
  set swaps {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![llength $line]} continue
    set kind [lindex $line 0]
    set banned [lindex $line 1]
    if {$kind eq "swap"} {
      dict set swaps $banned [list swap [lindex $line 2]]
    } elseif {$kind eq "split"} {
      set cells {}
      foreach word [lrange $line 2 end] {
        if {$word eq "width"} break
        lassign [split $word :] master connections
        set pins {}
        foreach connection [split $connections ,] {
          lassign [split $connection =] pin source
          lappend pins $pin $source
        }
        lappend cells [list $master $pins]
      }
      dict set swaps $banned [list split $cells]
    } else {
      error "$file: cannot read '$line'"
    }
  }
  close $channel
  if {![dict size $swaps]} {
    error "$file holds no replacement"
  }
  return $swaps
}

# Each banned instance takes its replacement in place. A swap keeps the
# instance. A split removes it, the gate that drives its output takes its
# name, and the helper gates are named after it with _kit_N, their nets with
# _kit_nN. Legalization and routing follow in the ECO.
proc kit_swap_apply {swaps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set banned {}
  foreach inst [$block getInsts] {
    if {[dict exists $swaps [[$inst getMaster] getName]]} {
      lappend banned $inst
    }
  }
  set swapped 0
  set split 0
  set added 0
  set by_master {}
  foreach inst $banned {
    set master_name [[$inst getMaster] getName]
    dict incr by_master $master_name
    lassign [dict get $swaps $master_name] kind replacement
    if {$kind eq "swap"} {
      set master [$db findMaster $replacement]
      if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "kit_swap: [$inst getName] cannot take $replacement"
      }
      incr swapped
      continue
    }

    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set last [expr {[llength $replacement] - 1}]
    set index 0
    foreach cell $replacement {
      lassign $cell master_name pins
      set cell_name [expr {$index == $last ? $name : "${name}_kit_$index"}]
      set new [odb::dbInst_create $block [$db findMaster $master_name] $cell_name]
      if {$new eq "NULL"} {
        error "kit_swap: cannot create $cell_name of $master_name"
      }
      foreach {pin source} $pins {
        if {[regexp {^n\d+$} $source]} {
          set net [$block findNet ${name}_kit_$source]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${name}_kit_$source]
          }
        } elseif {[dict exists $nets $source]} {
          set net [dict get $nets $source]
        } else {
          error "kit_swap: $name has no pin $source"
        }
        if {$net ne "NULL"} {
          [$new findITerm $pin] connect $net
        }
      }
      $new setOrient $orient
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      if {$index != $last} {
        incr added
      }
      incr index
    }
    incr split
  }
  dict for {master count} $by_master {
    puts "kit_swap: $count $master"
  }
  puts "kit_swap: [llength $banned] banned instances, $swapped swapped, $split split with $added cells added"
  return [list $swapped $split $added]
}

# banned instances left in the design
proc kit_banned_count {banned} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      incr count
    }
  }
  return $count
}

# The raised wire capacitance slows the clock leaves, and sign-off holds
# every clock pin to 60 ps at TT (62.7 ps on 10 pins of the partition after
# the first ECO). A buffer or clock gate driving a clock pin slower than the
# limit at TT is sized up within its family, one step a round.
proc kit_clock_slew {limit} {
  set scene [sta::find_scene TT]
  set families {
    {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
      set vertex [lindex [$pin vertices] 0]
      if {$vertex eq ""} continue
      set slew 0.0
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [list $scene] max 0 4]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
      if {$slew <= $limit} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_\w+)$} $master -> size suffix]} continue
      foreach family $families {
        set index [lsearch -exact $family $size]
        if {$index < 0 || $index == [llength $family] - 1} continue
        set bigger [[ord::get_db] findMaster [lindex $family [expr {$index + 1}]]$suffix]
        if {$bigger ne "NULL" && [$inst swapMaster $bigger]} {
          incr changed
        }
      }
    }
    incr resized $changed
    if {!$changed} {
      break
    }
  }
  puts "kit_clock_slew: $resized clock drivers sized up for [format %.0f $limit] ps at TT"
}
