# The tree builder balances gated and free branches only coarsely, so leaf
# nets behind some clock gates arrive well ahead of the rest. A leaf net
# whose registers arrive early against the median of all registers gets one
# buffer after its driver in each round, until none is early by more than
# the tolerance. Late leaves stay as they are. The buffer takes only the
# registers of a leaf, so that clock gates and macros on it keep their time.
# It is a copy of the leaf's own driver, since a BUFx4 driving a leaf of 30
# registers gave 72 ps of clock-pin slew at TT, over the 60 ps limit. The
# given buffer serves where the driver is not a buffer.
proc clock_trim {clock corner buffer tolerance {rounds 8}} {
  set block [ord::get_db_block]
  set fallback [[ord::get_db] findMaster $buffer]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves {}
    set sinks {}
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      set time [expr {1e12 * [dict get $corners $corner]}]
      lappend times $time
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      dict lappend leaves [$iterm getNet] $time
      dict lappend sinks [$iterm getNet] $iterm
    }
    set times [lsort -real $times]
    if {$round == 0} {
      set target [lindex $times [expr {[llength $times] / 2}]]
    }

    set early {}
    dict for {net values} $leaves {
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      if {$target - $mean > $tolerance && [$net getFirstOutput] ne "NULL"} {
        lappend early $net
      }
    }
    puts [format "clock_trim: round %d, registers %.1f to %.1f ps, median %.1f, %d of %d leaves early" \
      $round [lindex $times 0] [lindex $times end] $target [llength $early] [dict size $leaves]]
    if {![llength $early]} {
      break
    }

    # the buffer stands at the leaf's driver
    foreach net $early {
      set driver [$net getFirstOutput]
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        set master $fallback
      }
      set name clock_trim_$added
      set inst [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      foreach iterm [dict get $sinks $net] {
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      lassign [[$driver getInst] getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  puts "clock_trim: $added buffers"
}
