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
