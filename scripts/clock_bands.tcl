# Which band each branch of the top's register tree serves (make scu-clock-bands).
# Reads a placed or routed top (CLOCK_BANDS_DB) and walks the clk net from its port
# through buffers, inverters and clock gates down to the registers. A register lies in
# the north band, the south band or a channel by its place against the partition row.
# For every clock cell below the partition trunk it lists the bands of the registers it
# reaches; a cell that reaches both bands is a split point. A local tree per tap has
# its split points only at the taps, so every further split is a branch that carries
# leaves of both bands. Exits 1 when it finds no register or no partition row.
source flow/scu/config.tcl

proc stop {message} {
  puts "FAIL clock_bands: $message"
  exit 1
}

if {![info exists ::env(CLOCK_BANDS_DB)] || ![file readable $::env(CLOCK_BANDS_DB)]} {
  stop "CLOCK_BANDS_DB is not a readable database"
}
read_db $::env(CLOCK_BANDS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition row
set row_low {}
set row_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$row_low eq "" || $low < $row_low} { set row_low $low }
  if {$row_high eq "" || $high > $row_high} { set row_high $high }
}
if {$row_low eq ""} {
  stop "no instance of $bank_master"
}

proc place_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc band_of {inst} {
  global row_low row_high
  lassign [place_of $inst] x y
  if {$y > $row_high} { return north }
  if {$y < $row_low} { return south }
  return channel
}

# output pin of a clock cell, or empty for a sink
proc clock_output {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(BUF|INV|HB|ICG|CKINV)} $name]} {
    return {}
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs $iterm }
  }
  if {[llength $outputs] != 1} {
    return {}
  }
  return [lindex $outputs 0]
}

set clk_port [$block findBTerm clk]
if {$clk_port eq "NULL"} {
  stop "no clk port"
}

# walk the tree; bands(cell) = bands of the registers below it
set parent [dict create]
set children [dict create]
set sinks [dict create]
set registers 0
set queue [list [list {} [$clk_port getNet]]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item driver net
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $bank_master} continue
    set output [clock_output $inst]
    set name [$inst getName]
    if {$output ne ""} {
      if {[dict exists $parent $name]} continue
      dict set parent $name $driver
      dict lappend children $driver $name
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend queue [list $name $next]
      }
    } else {
      dict lappend sinks $driver [band_of $inst]
      incr registers
    }
  }
}
if {!$registers} {
  stop "no register on the clk tree"
}

# bands below each cell, children first
proc below {cell} {
  global children sinks bands
  set found {}
  if {[dict exists $sinks $cell]} {
    lappend found {*}[dict get $sinks $cell]
  }
  if {[dict exists $children $cell]} {
    foreach child [dict get $children $cell] {
      lappend found {*}[below $child]
    }
  }
  set found [lsort -unique $found]
  dict set bands $cell $found
  return $found
}
set bands [dict create]
below {}

# the root chain: cells from the port down to the first cell that branches; they feed
# every register of their tree, wherever they stand
set root_chain {}
foreach top [expr {[dict exists $children {}] ? [dict get $children {}] : {}}] {
  set cell $top
  while {![dict exists $sinks $cell] && [dict exists $children $cell] && [llength [dict get $children $cell]] == 1} {
    lappend root_chain $cell
    set cell [lindex [dict get $children $cell] 0]
  }
}

set leaves 0
set mixed_leaves 0
set crossed [dict create north {} south {}]
set crossed_registers [dict create north 0 south 0]
dict for {cell own} $sinks {
  if {$cell eq ""} continue
  incr leaves
  set own [lsort -unique $own]
  if {"north" in $own && "south" in $own} {
    incr mixed_leaves
    continue
  }
  set band [lindex $own 0]
  if {$band eq "channel"} continue
  set other [expr {$band eq "north" ? "south" : "north"}]
  # a cell of the other band on the way up to the port: the leaf hangs on its branch
  set up $cell
  while {$up ne ""} {
    if {$up ni $root_chain && [band_of [$block findInst $up]] eq $other} {
      dict lappend crossed $band [list $cell $up]
      dict incr crossed_registers $band [llength [dict get $sinks $cell]]
      break
    }
    set up [dict get $parent $up]
  }
}
puts [format "clock_bands: partition row %.2f to %.2f um, %d registers on %d leaves" $row_low $row_high $registers $leaves]
foreach band {north south channel} {
  set count 0
  dict for {cell found} $sinks {
    foreach entry $found { if {$entry eq $band} { incr count } }
  }
  puts [format "clock_bands: %s registers %d" $band $count]
}
puts [format "clock_bands: %d leaves drive registers of both bands" $mixed_leaves]
foreach band {north south} {
  set found [dict get $crossed $band]
  puts [format "clock_bands: %s leaves on a branch of the other band %d, with %d registers" $band [llength $found] [dict get $crossed_registers $band]]
  foreach entry [lrange $found 0 4] {
    lassign $entry leaf up
    lassign [place_of [$block findInst $leaf]] x y
    lassign [place_of [$block findInst $up]] ux uy
    puts [format "clock_bands:   %s at %.1f %.1f um below %s at %.1f %.1f um" $leaf $x $y $up $ux $uy]
  }
  if {[llength $found]} {
    set path {}
    set up [lindex $found 0 0]
    while {$up ne ""} {
      lassign [place_of [$block findInst $up]] ux uy
      lappend path [format "%s (%.0f, %.0f)" $up $ux $uy]
      set up [dict get $parent $up]
    }
    puts "clock_bands:   path up from the first: [join $path { < }]"
  }
}
