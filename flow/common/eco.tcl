# Extraction rewrites the wire of every routed net and drops the router's
# patches, after which detailed_route finds violations on nearly every net
# and routes the whole design again. The routed database is therefore
# extracted in a session of its own, before the ECO session reads it.
proc eco_extract {odb rules spef} {
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel [list read_db $odb]
  puts $channel {define_process_corner -ext_model_index 0 X}
  puts $channel [list extract_parasitics -ext_model_file $rules]
  puts $channel [list write_spef $spef]
  close $channel
  file delete -force $spef
  exec [info nameofexecutable] -no_splash -exit $script > [file rootname $spef]_extract.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $odb wrote no $spef"
  }
}

# Nets whose names match this regular expression keep their wires through
# every ECO route: the marker loop and the spacing mend pass them over, and
# a pin of theirs without an access point stops the stage instead of
# releasing them. Empty at the partition; the top sets it to its trunk's
# nets, whose runs would otherwise be routed again off their tracks while
# the guard stands (design review, row C23).
if {![info exists eco_kept_nets]} {
  set eco_kept_nets ""
}
proc eco_kept {name} {
  global eco_kept_nets
  expr {$eco_kept_nets ne "" && [regexp -- $eco_kept_nets $name]}
}

# one extraction serves every corner, as in sign-off
proc eco_read_spef {corners spef} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc eco_report_timing {label corners} {
  foreach corner $corners {
    puts [format "eco %s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  puts [format "eco %s: %d slew, %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# masters, places and net pins before the repairs
proc eco_snapshot {} {
  global eco_cells eco_pins eco_guides
  set block [ord::get_db_block]
  set eco_cells {}
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  set eco_pins {}
  set eco_guides {}
  foreach net [$block getNets] {
    dict set eco_pins [$net getName] [eco_net_pins $net]
    dict set eco_guides [$net getName] [eco_net_guides $net]
  }
}

proc eco_net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells that kept their master are locked while the new and resized ones
# are legalized, so that no routed pin moves, and get their status back
# afterwards.
proc eco_place {} {
  global eco_cells
  set block [ord::get_db_block]
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_cells $name]} {
      incr added
      continue
    }
    if {[lindex [dict get $eco_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $added cells added, $resized resized, [llength $locked] locked for legalization"
}

# Only nets with a new, moved or resized pin are routed again, together
# with the nets of the cells beside such a pin. The resizer already drops
# the wire of a net that it splits, and the rest of these lose theirs here.
# Every other net keeps its routing, and detailed_route checks it in place.
# The neighbours are released because a new cell can take the access point
# of a pin next to it, and the router stops with DRT-1231 when it later
# rips up that pin's net (seen after 68 minutes on the partition).
proc eco_release_wires {{extra_nets {}}} {
  global eco_cells eco_pins
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.0]
  set changed {}
  set spans {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name]} {
      lassign [dict get $eco_cells $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        continue
      }
    }
    dict set changed $name 1
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }

  # standard cells in the same row and the rows above and below
  set neighbours {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]} continue
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach row [list [$box yMin] [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] {
      if {![dict exists $spans $row]} continue
      foreach span [dict get $spans $row] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
          dict set neighbours [$inst getName] 1
          break
        }
      }
    }
  }

  set dirty 0
  set released 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $changed $inst_name] || [dict exists $neighbours $inst_name]} {
          set touched 1
          break
        }
      }
    }
    if {!$touched && $name in $extra_nets} {
      set touched 1
    }
    if {!$touched} continue
    incr dirty
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "eco: [dict size $changed] cells new, moved or resized, [dict size $neighbours] beside them,\
    $dirty nets to route, of which $released lost their wires here"
  return $dirty
}

# The incremental global route can leave a net whose pins repair changed
# with the guides it had before, and the router then stops with DRT-0218
# (a scan enable net at the top, which repair had given 53 more loads). It
# also gives no guide to a net made by the ECO's own edits, which the router
# then leaves open (170 of the 423 nets inside split gates). A net to be
# routed whose pins changed while its guides did not, a new net without
# guides, and a net that the router names in DRT-0218 get one guide a layer
# from M1 to M4 over all their pins instead.
proc eco_cover_net {net} {
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu 1.0]
  set box [$net getTermBBox]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach name {M1 M2 M3 M4} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] 0
  }
}

proc eco_cover_guides {} {
  global eco_pins eco_guides
  set covered 0
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {![llength [$net getGuides]]} {
      eco_cover_net $net
      incr bare
      continue
    }
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] eq [eco_net_pins $net]} continue
    if {[dict get $eco_guides $name] ne [eco_net_guides $net]} continue
    eco_cover_net $net
    incr covered
  }
  puts "eco: $covered nets with new pins and old guides, and $bare new nets without guides, get guides over all their pins"
}

# The tree's nets carry a double-spacing rule. Read back from a routed
# database, their finished wires break that rule against the rails in about
# 400 places that the router cannot mend, and the ripping that follows
# stopped with DRT-1231. Sign-off holds these nets to the LEF's spacing, so
# the rule is taken off ahead of an ECO's route and the wires keep theirs.
proc eco_clear_rules {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rule taken off $cleared nets"
}

# The router stops with DRT-1231 when a pin beside the changes has lost its
# access points, also on nets that were not touched (once after 68 minutes
# and once after 23 minutes on the partition). The pin's net loses its wire
# too, and the router runs again, at most six times. The top's post-route
# ECO in release 1.2 met it twice in one session, each time in the third
# iteration, about 20 minutes into the route.
#
# The router itself can stop with an internal error: in release 1.2 the
# top's kit-update ECO had 5 markers left after its 4th iteration (index 3)
# and stopped in the next, a guides tiles iteration, with
# "vector<bool>::_M_fill_insert". The route then runs once more, ending
# before the iteration that stopped, and the markers that it leaves go to a
# new route below like any others.
proc eco_route {drc_report {pass 0} {previous ""}} {
  set block [ord::get_db_block]
  set end_iter 24
  set stopped 0
  for {set attempt 1} {1} {incr attempt} {
    # the error carries only its number, so the pin is read from the output
    set output [file rootname $drc_report]_route.log
    if {![catch {tee -file $output [list detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $end_iter -save_guide_updates -verbose 1]} message]} {
      break
    }
    set channel [open $output]
    set text [read $channel]
    close $channel
    set iterations [regexp -all -inline {Start (\d+)(?:st|nd|rd|th) [a-z ]+ iteration} $text]
    if {!$stopped && ![regexp {DRT-\d+} $message] && [llength $iterations] && [lindex $iterations end] >= 1} {
      set stopped 1
      set end_iter [lindex $iterations end]
      puts "eco: the router stopped in its iteration [lindex $iterations end] with: $message; it runs again to iteration [expr {$end_iter - 1}]"
      continue
    }
    if {$attempt <= 8 && [regexp {Guide is not connected to design for net (\S+)} $text -> net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: no net $net_name after: $message"
      }
      puts "eco: the guides of $net_name do not join its pins, it is routed over all its pins"
      eco_cover_net $net
      continue
    }
    if {$attempt > 6 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin after: $message"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: no routed net at $pin after: $message"
    }
    if {[eco_kept [$net getName]]} {
      error "eco: $pin has no access point and its net [$net getName] keeps its wire, after: $message"
    }
    puts "eco: $pin has no access point, [$net getName] is routed again"
    odb::dbWire_destroy [$net getWire]
  }
  # the router writes no report when it ends without a marker
  set channel [open $output]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
  close $channel
  if {![llength $counts]} {
    error "eco: no violation count in $output"
  }
  puts "eco: [lindex $counts end] routing violations"

  # Markers that the router keeps through its iterations (213 in the top's
  # port regions, the same from the 4th to the 64th) lose their nets' wires,
  # and those nets are routed again in a new route, at most twice. A new
  # route is not started when the count stood still over the router's last
  # ten iterations, nor after one that kept as many markers as the route
  # before it: in release 1.1 the top's post-route ECO kept 343 markers from
  # its 4th to its 24th iteration and through two such routes, and its
  # second session 197 the same way, at about 25 minutes a route, and
  # sign-off's routing and DRC checks passed on that layout.
  set last [lindex $counts end]
  if {$last == 0 || $pass >= 2} {
    return
  }
  # the list holds each match and its count, two items an iteration
  if {[llength $counts] >= 22 && [lindex $counts end-20] == $last} {
    puts "eco: $last markers kept over the router's last ten iterations, no new route"
    return
  }
  if {$previous ne "" && $last >= $previous} {
    puts "eco: $last markers after a new route, against $previous before it, no further route"
    return
  }
  set channel [open $drc_report]
  set released 0
  set kept 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      if {[eco_kept [$net getName]]} {
        incr kept
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  close $channel
  puts "eco: $released nets at the markers are routed again, $kept kept nets keep their wires"
  if {$released} {
    eco_route $drc_report [expr {$pass + 1}] $last
  }
}

# The router can end at zero violations while its own checker, run over the
# finished layout, still finds spacing faults between two nets (two on M1 in
# the first routed partition, seen by sign-off's routing check). The layout
# is checked in tiles, since one check over the whole partition took 32 GB,
# and the nets of each fault between two objects are routed again.
proc eco_drc_nets {report_dir {tile 20.0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [ord::microns_to_dbu $tile]
  set nets {}
  set faults 0
  set index 0
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
      set report $report_dir/eco_check_$index.rpt
      drt::check_drc -box [list $x $y [expr {min($x + $step, [$die xMax])}] [expr {min($y + $step, [$die yMax])}]] \
        -output_file $report -marker_name eco_check_$index
      set channel [open $report]
      set type ""
      foreach line [split [read $channel] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {$type ni {"Metal Spacing" "Short"} || ![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        # split on blanks, since a list would drop the names' escapes
        set sources [regexp -all -inline {\S+} $sources]
        if {[llength $sources] < 2} continue
        incr faults
        foreach source $sources {
          if {[string match net:* $source]} {
            dict set nets [string range $source 4 end] 1
          }
        }
      }
      close $channel
      file delete $report
      incr index
    }
  }
  puts "eco: $faults spacing faults or shorts between two objects in $index tiles, [dict size $nets] nets to route again"
  return [dict keys $nets]
}

# Faults left after the route lose their nets' wires, and those nets are
# routed again, at most twice.
proc eco_mend {report_dir drc_report {rounds 2}} {
  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    set names [eco_drc_nets $report_dir]
    if {![llength $names]} {
      return 0
    }
    if {$round == $rounds} {
      puts "eco: [llength $names] nets keep spacing faults: [lrange $names 0 9]"
      return [llength $names]
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![eco_kept $name]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_route $drc_report
  }
}

# Sign-off holds every register and SRAM clock pin to 60 ps of slew at TT.
# The kit update's capacitance left 62.7 ps on 10 pins of the partition
# after its first ECO, and a partition built from a clean checkout read
# 63.2 ps on 10 pins after routing. A buffer or clock gate driving a clock
# pin slower than the limit at TT is sized up within its family, one step a
# round.
proc eco_clock_slew {limit} {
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
  puts "eco clock slew: $resized clock drivers sized up for [format %.0f $limit] ps at TT"
}
