# Guard beside the clock trunk's M6 runs.
#
# Mirror branches of the trunk have the same wire, but not the same
# neighbours. In release 1.4 the post-route ECO routed the spine net
# u_dispatch.out_dst_op[4] again on the M6 track beside the east run of
# clknet_bank_root: 4.26 fF of coupling against 0.33 fF on the west run,
# and the halves, 2.4 ps apart on the route's extraction, arrived 10.2 ps
# apart at SS on the ECO's. The guard keeps signal nets off the two M6
# tracks on either side of every run while a route runs: one obstruction of
# the layer's width on each such track, along the run. A signal net that
# already lies there loses its wire and is routed again. The obstructions
# are taken off before the database is written.
#
# Each obstruction has the wire width of the layer, so the run keeps the
# layer's plain spacing to it; a wider one would ask for the wide spacing
# of the layer's spacing table.

set trunk_guard_pattern {^clknet_bank_(root|west|east|pair\d)$}
# every ECO route keeps the trunk's wires (flow/common/eco.tcl, eco_kept)
set eco_kept_nets $trunk_guard_pattern
set trunk_guard_nets 7
set trunk_guard_tracks {-2 -1 1 2}
set trunk_guard_obstructions {}
set trunk_guard_runs_begin {}
set trunk_guard_strips_begin {}


# The M6 segments of a net's wire, and the points where its vias meet M6,
# as boxes {x_low y_low x_high y_high} in database units. A segment is
# widened by half the layer's width; a via's pad on the horizontal layer
# spans the width along the track and half of it across (the kit's VIA56
# and VIA67 pads reach 23 and 27 nm along M6 and 16 nm across).
proc trunk_guard_shapes {net layer_name half_width} {
  set wire [$net getWire]
  set boxes {}
  if {$wire eq "NULL"} {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      # a via stands on the last point, and the path goes on from there
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set layer [[$decoder getLayer] getName]
      if {$layer_name in $via_layers && $previous ne ""} {
        lassign $previous x y
        lappend boxes [list [expr {$x - 2 * $half_width}] [expr {$y - $half_width}] \
          [expr {$x + 2 * $half_width}] [expr {$y + $half_width}]]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous ne "" && $layer eq $layer_name} {
        lassign $previous x0 y0
        lappend boxes [list [expr {min($x0, $x) - $half_width}] [expr {min($y0, $y) - $half_width}] \
          [expr {max($x0, $x) + $half_width}] [expr {max($y0, $y) + $half_width}]]
      }
      set previous [list $x $y]
    }
  }
  return $boxes
}

proc trunk_guard_overlap {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

# The runs: every horizontal M6 segment of a trunk net longer than a
# micron, as {net y x_low x_high}, with the segments on one track of one
# net merged.
proc trunk_guard_runs {} {
  global trunk_guard_pattern
  set layer [[ord::get_db_tech] findLayer M6]
  set half [expr {[$layer getWidth] / 2}]
  set shortest [ord::microns_to_dbu 1.0]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp $trunk_guard_pattern [$net getName]]} continue
    foreach box [trunk_guard_shapes $net M6 $half] {
      lassign $box x0 y0 x1 y1
      if {$y1 - $y0 != 2 * $half || $x1 - $x0 < $shortest} continue
      set key [list [$net getName] [expr {$y0 + $half}]]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high
        dict set spans $key [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
      } else {
        dict set spans $key [list $x0 $x1]
      }
    }
  }
  set runs {}
  dict for {key span} $spans {
    lappend runs [concat $key $span]
  }
  return $runs
}

# Strips on the tracks beside each run, cut where they would meet a trunk
# wire, a supply shape on M6 or a block.
proc trunk_guard_strips {runs} {
  global trunk_guard_pattern trunk_guard_tracks
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set pitch [$layer getPitchY]
  if {$pitch <= 0} {
    set pitch [$layer getPitch]
  }
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]

  set blockers {}
  foreach net [$block getNets] {
    if {[regexp $trunk_guard_pattern [$net getName]]} {
      lappend blockers {*}[trunk_guard_shapes $net M6 $half]
    }
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # a cut keeps the layer's spacing from what it avoids; the run itself,
  # one track away, lies just that far from its strips and cuts nothing
  set margin $spacing
  set strips {}
  set cut 0
  foreach run $runs {
    lassign $run name y x_low x_high
    foreach track $trunk_guard_tracks {
      set centre [expr {$y + $track * $pitch}]
      set pieces [list [list $x_low [expr {$centre - $half}] $x_high [expr {$centre + $half}]]]
      foreach blocker $blockers {
        set next {}
        foreach piece $pieces {
          if {![trunk_guard_overlap $piece $blocker $margin]} {
            lappend next $piece
            continue
          }
          incr cut
          lassign $piece x0 y0 x1 y1
          set left [expr {[lindex $blocker 0] - $margin}]
          set right [expr {[lindex $blocker 2] + $margin}]
          if {$left - $x0 > 2 * $pitch} {
            lappend next [list $x0 $y0 $left $y1]
          }
          if {$x1 - $right > 2 * $pitch} {
            lappend next [list $right $y0 $x1 $y1]
          }
        }
        set pieces $next
      }
      lappend strips {*}$pieces
    }
  }
  puts "trunk guard: [llength $runs] runs, [llength $strips] strips on M6, $cut cuts"
  return $strips
}

# nets other than the trunk with an M6 shape on a strip, or nearer to it
# than the layer's spacing
proc trunk_guard_on_strips {strips} {
  global trunk_guard_pattern
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  if {![llength $strips]} {
    return {}
  }
  set low_y [tcl::mathfunc::min {*}[lmap strip $strips {lindex $strip 1}]]
  set high_y [tcl::mathfunc::max {*}[lmap strip $strips {lindex $strip 3}]]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[regexp $trunk_guard_pattern [$net getName]] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach box [trunk_guard_shapes $net M6 $half] {
      if {[lindex $box 3] + $spacing <= $low_y || [lindex $box 1] - $spacing >= $high_y} continue
      foreach strip $strips {
        if {[trunk_guard_overlap $box $strip $spacing]} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Nets on the strips lose their wires. A clock net among them is named
# apart, since a leaf routed again moves its registers' hold.
proc trunk_guard_release {strips} {
  set names {}
  set clocks {}
  foreach net [trunk_guard_on_strips $strips] {
    lappend names [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks [$net getName]
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "trunk guard: [llength $names] nets beside the trunk lose their wires: [lrange $names 0 19]"
  if {[llength $clocks]} {
    puts "trunk guard: warning, [llength $clocks] clock nets among them: [lrange $clocks 0 19]"
  }
  return [llength $names]
}

proc trunk_guard_place {strips} {
  global trunk_guard_obstructions
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  foreach strip $strips {
    lappend trunk_guard_obstructions [odb::dbObstruction_create $block $layer {*}$strip]
  }
  puts "trunk guard: [llength $trunk_guard_obstructions] obstructions on M6"
}

proc trunk_guard_remove {} {
  global trunk_guard_obstructions
  foreach obstruction $trunk_guard_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunk guard: [llength $trunk_guard_obstructions] obstructions taken off"
  set trunk_guard_obstructions {}
}

# For a route of the finished trunk: strips from its present wires, the
# nets on them released, the obstructions placed. Returns the count of
# released nets. An error when the trunk has no M6 run.
proc trunk_guard_begin {} {
  global trunk_guard_nets trunk_guard_runs_begin trunk_guard_strips_begin
  set runs [trunk_guard_runs]
  set nets [llength [lsort -unique [lmap run $runs {lindex $run 0}]]]
  if {$nets != $trunk_guard_nets} {
    error "trunk guard: $nets trunk nets have an M6 run, expected $trunk_guard_nets"
  }
  foreach run $runs {
    lassign $run name y x_low x_high
    puts [format "trunk guard: %s on M6 at y %.3f um from %.3f to %.3f um" $name \
      [ord::dbu_to_microns $y] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
  }
  set strips [trunk_guard_strips $runs]
  if {![llength $strips]} {
    error "trunk guard: every strip was cut away"
  }
  set released [trunk_guard_release $strips]
  trunk_guard_place $strips
  set trunk_guard_runs_begin $runs
  set trunk_guard_strips_begin $strips
  return $released
}

# After a guarded route: no other net may lie on a strip, which would mean
# that the router did not see the obstructions, and a trunk run that moved
# is named.
proc trunk_guard_audit {label} {
  global trunk_guard_runs_begin trunk_guard_strips_begin
  set found [lmap net [trunk_guard_on_strips $trunk_guard_strips_begin] {$net getName}]
  set runs [trunk_guard_runs]
  set moved 0
  foreach run $runs {
    if {$run ni $trunk_guard_runs_begin} {
      lassign $run name y x_low x_high
      puts [format "trunk guard: warning, after the %s %s lies on M6 at y %.3f um from %.3f to %.3f um" $label $name \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
      incr moved
    }
  }
  foreach run $trunk_guard_runs_begin {
    if {$run ni $runs} {
      incr moved
    }
  }
  puts "trunk guard: after the $label, [llength $found] other nets on the strips, $moved runs changed"
  if {[llength $found]} {
    error "trunk guard: after the $label, nets on the strips beside the trunk: [lrange $found 0 19]"
  }
}

# In the route stage the runs do not exist yet. The trunk is routed first
# on its own guides, with every other net's guides put aside, so that the
# router leaves those nets open; their guides then come back, and the
# guard stands while the rest is routed.
proc trunk_guard_route_trunk {drc_report} {
  global trunk_guard_pattern
  set block [ord::get_db_block]
  set aside {}
  set count 0
  foreach net [$block getNets] {
    if {[regexp $trunk_guard_pattern [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
      incr count
    }
    if {[llength $guides]} {
      lappend aside $net $guides
    }
  }
  puts "trunk guard: $count guides of [expr {[llength $aside] / 2}] nets put aside"
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    if {$markers} {
      error "trunk guard: the trunk's route left $markers violations ($drc_report)"
    }
  }
  set runs [trunk_guard_runs]
  set nets [lsort -unique [lmap run $runs {lindex $run 0}]]
  # a new guide goes to the head of the net's list, so the saved list is
  # restored from its end
  foreach {net guides} $aside {
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
  puts "trunk guard: guides restored; trunk routed with M6 runs on [llength $nets] nets"
  return [llength $nets]
}
