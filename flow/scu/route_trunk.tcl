source flow/scu/config.tcl
source flow/scu/trunk_guard.tcl
# routing alone runs on eight threads, pinned so that it repeats
set_thread_count 8
read_db $build_dir/global_route.odb

set_routing_layers -signal [join $route_layers -]

# Trunk on M6. The global router put the trunk's runs on M4 or M6 by
# congestion, so in release 1.1 the east half's feed (M4) arrived 32.6 ps
# after the west half's (M6) at SS, and 51.8 ps in release 1.2's route.
# Every net between the trunk root and the pin buffers gets guides on M1 to
# M4 over its pins' cells, on M5 from there to its run, and one guide on M6
# along the whole run, so that mirror branches have the same wire.
#
# Each level runs in a gcell row of its own. In release 1.3 all seven runs
# shared the buffers' row and lay on adjacent M6 tracks, and the branch of
# each level toward the root ran beside its parent's run. One branch of a
# mirror pair then carried 10 to 13 fF more coupling than the other, and the
# halves arrived 13.2 ps apart at SS on the sign-off SPEF, pair4 and pair6
# 15.1 ps. The rows lie clear of the M6 pads of the M8 straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_span {lines low high} {
  set first [lindex $lines 0]
  set last [lindex $lines end]
  foreach line $lines {
    if {$line <= $low} {
      set first $line
    }
    if {$line > $high} {
      set last $line
      break
    }
  }
  return [list $first $last]
}

# M6 pads of the power grid
set pad_rows {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M6" in $layers} {
        dict set pad_rows [list [$box yMin] [$box yMax]] 1
      }
    }
  }
}

# run rows, counted from the buffers' row
set trunk_rows {root 2 west -2 east -2 pair0 -4 pair2 -4 pair4 -4 pair6 -4}
set trunk_nets 0
foreach net [$block getNets] {
  if {![regexp {^clknet_bank_(root|west|east|pair\d)$} [$net getName] -> level]} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [concat [gcell_span $grid_x [$box xMin] [$box xMax]] [gcell_span $grid_y [$box yMin] [$box yMax]]]
  }
  set buffer_row [lsearch -exact $grid_y [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]]
  set row [expr {$buffer_row + [dict get $trunk_rows $level]}]
  set run_low [lindex $grid_y $row]
  set run_high [lindex $grid_y [expr {$row + 1}]]
  if {$row < 0 || $run_high eq ""} {
    error "route: no gcell row for the run of [$net getName]"
  }
  foreach pad [dict keys $pad_rows] {
    if {[lindex $pad 0] < $run_high && [lindex $pad 1] > $run_low} {
      error "route: the run of [$net getName] at $run_low to $run_high meets M6 pads at $pad"
    }
  }

  foreach box $pin_boxes {
    lassign $box x_low x_high y_low y_high
    foreach name {M1 M2 M3 M4} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    }
    set layer [$tech findLayer M5]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low [expr {min($y_low, $run_low)}] \
      $x_high [expr {max($y_high, $run_high)}]] 0
  }
  set layer [$tech findLayer M6]
  odb::dbGuide_create $net $layer $layer [odb::new_Rect [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]] \
    $run_low [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 1}]] $run_high] 0
  puts "route: [$net getName] runs on M6 from [ord::dbu_to_microns $run_low] to [ord::dbu_to_microns $run_high] um"
  incr trunk_nets
}
if {$trunk_nets != 7} {
  error "route: $trunk_nets trunk nets found, expected 7"
}
puts "route: $trunk_nets trunk nets guided on M6"

# The trunk is routed alone, in a session of its own. The router reads
# obstructions only in the first route of a session, so the guard beside
# the runs must stand before the session of the full route begins.
set routed [trunk_guard_route_trunk $build_dir/route_trunk_drc.rpt]
if {$routed != 7} {
  error "route: $routed trunk nets have an M6 run after the trunk's route, expected 7"
}
write_db $build_dir/route_trunk.odb
