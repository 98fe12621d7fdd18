# placed cells of one level by kind, from a routed database
foreach name {BREAKDOWN_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL cell_breakdown: $name is not set"
    exit 1
  }
}
if {![file readable $::env(BREAKDOWN_ODB)]} {
  puts "FAIL cell_breakdown: cannot read $::env(BREAKDOWN_ODB)"
  exit 1
}
read_db $::env(BREAKDOWN_ODB)
set block [ord::get_db_block]

# Kinds by master first, then by the name that each tool gives its cells.
# Fill and decap cells are not placed cells of the design and are left out.
set order {logic flops clock_gates clock_tree hold_buffers repair_buffers taps ties}
set counts [dict create]
foreach kind $order {
  dict set counts $kind 0
}
set fill 0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $master]} {
    incr fill
    continue
  }
  if {[regexp {^TAPCELL} $master]} {
    set kind taps
  } elseif {[regexp {^TIE(HI|LO)} $master]} {
    set kind ties
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    set kind flops
  } elseif {[regexp {^ICG} $master]} {
    set kind clock_gates
  } elseif {[regexp {^(clkbuf|clkload|clock_|delaybuf|trunk|tap_)} $name]} {
    set kind clock_tree
  } elseif {[regexp {^hold} $name]} {
    set kind hold_buffers
  } elseif {[regexp {^(place|rebuffer|split|wire|load_slew|input|output|max_cap|max_length|gate_clone|clone|eco)} $name]} {
    set kind repair_buffers
  } elseif {[regexp {^(BUF|HB)} $master] && ![regexp {^_} $name]} {
    set kind repair_buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
}

# taps are counted apart, as the size check counts placed cells without them
set total 0
foreach kind $order {
  if {$kind ne "taps"} {
    set total [expr {$total + [dict get $counts $kind]}]
  }
}
puts [format "cell_breakdown %s: %d placed cells without taps, %d taps and end caps, %d macros, %d fill and decap cells left out" \
  [$block getName] $total [dict get $counts taps] $macros $fill]
foreach kind $order {
  puts [format "  %-16s %7d" $kind [dict get $counts $kind]]
}
if {$total == 0} {
  puts "FAIL cell_breakdown: no placed cell in $::env(BREAKDOWN_ODB)"
  exit 1
}
