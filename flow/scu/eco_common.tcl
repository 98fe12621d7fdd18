# Clock nets keep their wires when they are released only as neighbours of
# a change. A rerouted leaf moves every register on it: in a hold pass on
# release 1.1's top, the 30-register leaf clkbuf_leaf_0_clk_regs was routed
# again beside two hold buffers and its delay fell from 106.5 to 94.0 ps at
# FF, which took u_dispatch.dst_count[27]_reg from 12.4 to 0.1 ps of hold.
# A clock net whose own pins or cells changed is released as before.
proc eco_release_wires_keep_clocks {} {
  global eco_cells eco_pins
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net]} continue
    set changed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $eco_cells [$inst getName]]} {
        set changed 1
        break
      }
      lassign [dict get $eco_cells [$inst getName]] master location orient
      if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        set changed 1
        break
      }
    }
    if {$changed} continue
    set wire [$net getWire]
    $wire detach
    lappend kept $net $wire
  }

  set dirty [eco_release_wires]

  foreach {net wire} $kept {
    $wire attach $net
  }
  puts "eco: [expr {[llength $kept] / 2}] clock nets, whose own pins and cells did not change, keep their wires"
  return $dirty
}

# Another hold pass follows while a corner's hold slack on the extraction
# lies below this floor, or a pin misses its slew or capacitance limit, up
# to the make rule's count of passes. The floor is above zero because the
# flat design reads hold 4 to 6 ps worse than the top on its partitions'
# views: release 1.1 met hold at the top on the paths from u_bank6's
# rec_valid_reg into g_merge[6] and missed them by 5.2 ps in flat timing.
set hold_floor 6.0

proc hold_pass_misses {} {
  global eco_corners hold_floor
  set misses {}
  foreach corner $eco_corners {
    set slack [expr {1e12 * [sta::worst_slack_scene $corner min]}]
    if {$slack < $hold_floor} {
      lappend misses [format "hold at %s (%.1f ps, floor %.1f ps)" $corner $slack $hold_floor]
    }
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    lappend misses "slew or capacitance"
  }
  return $misses
}

# The make rules run up to three hold passes. Only the first two trim,
# because the routing of a trim moves hold (release 1.2's trimming pass
# went from +0.9 to -22.7 ps at FF) and a later pass must repair it.
# Setup is not repaired in a pass: repair_timing -setup stopped there with
# RSZ-0074 (a tree from the global routes that reached 1 of 3 pins) in the
# kit-update ECO's second pass.
set hold_pass_last 3

# Hold repair keeps the setup margin in every pass but the last, where hold,
# a sign-off limit, goes before the reserve, which is only the plan's.
proc hold_pass_setup_margin {pass margin} {
  global hold_pass_last
  return [expr {$pass < $hold_pass_last ? $margin : 0}]
}

proc hold_pass_trims {pass todo} {
  global hold_pass_last
  return [expr {$pass < $hold_pass_last && [string first "clock window" $todo] >= 0}]
}

# the make rule runs a hold pass while the list is left behind
proc hold_pass_todo {todo label misses} {
  if {[llength $misses]} {
    set channel [open $todo w]
    puts $channel [join $misses \n]
    close $channel
    puts "$label: [join $misses {, }] on the extracted wires, a hold pass follows"
  } else {
    file delete -force $todo
    puts "$label: hold at or above its floor, slew and capacitance met on the extracted wires, no hold pass"
  }
}

# The clock window at SS on the wires read: from the earliest to the latest
# register of the top, the partitions' registers taken as their clock pin
# plus their view's least and greatest insertion. A hold pass trims again
# while it lies over the trim's limit. Release 1.2's
# top checked it only ahead of its first hold pass, whose trims came out
# later once routed, and the flat skew was 101.6 ps at SS.
proc clock_window_misses {} {
  global trim_window_limit
  lassign [window_ends] low high
  set span [expr {$high - $low}]
  puts [format "eco: clock window %.1f ps at SS on the extracted wires" $span]
  if {$span > $trim_window_limit} {
    return [list "clock window"]
  }
  return {}
}
