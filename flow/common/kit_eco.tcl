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
