source flow/common/kit.tcl
source flow/scu/config.tcl

foreach name {TRUNK_CORNER TRUNK_NETLIST TRUNK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL trunk_mirror: $name is not set"
    exit 1
  }
}
set corner $::env(TRUNK_CORNER)
set netlist $::env(TRUNK_NETLIST)
set spef $::env(TRUNK_SPEF)

proc stop {message} {
  global corner
  puts "FAIL trunk_mirror $corner: $message"
  exit 1
}

# libraries, one corner
if {[catch {kit_liberty $corner} libraries]} {
  stop $libraries
}
lappend libraries {*}[glob -nocomplain $kit_lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz] [bank_liberty $corner]
foreach file [concat $libraries [list $netlist $spef constraints/$design.func.sdc]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
foreach file $libraries {
  read_liberty $file
}

# top on partition views
if {[catch {read_verilog $netlist} message] || ![link_design $design]} {
  stop "$netlist does not link"
}
if {[catch {read_spef $spef} message]} {
  stop "$spef does not load ($message)"
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# parent trunk buffer, buffers between
set prefix clkbuf_bank_
proc trunk_parent {cell} {
  global prefix
  set between {}
  while {1} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      return [list {} $between]
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list {} $between]
    }
    set cell [get_cells -of_objects $driver]
    if {[string match $prefix* [get_full_name $cell]]} {
      return [list [get_full_name $cell] $between]
    }
    lappend between [get_full_name $cell]
  }
}

# trunk from the netlist
set roots {}
set children {}
set above {}
set trunk [get_cells -quiet $prefix*]
if {![llength $trunk]} {
  stop "no trunk buffers $prefix* in $netlist"
}
foreach cell $trunk {
  set name [get_full_name $cell]
  lassign [trunk_parent $cell] parent between
  dict set above $name $between
  if {$parent eq ""} {
    lappend roots $name
  } else {
    dict lappend children $parent $name
  }
}
if {[llength $roots] != 1} {
  stop "[llength $roots] trunk roots ([join $roots {, }])"
}

# mirror branches, west first
proc first_partition {name} {
  global children bank_master
  if {[dict exists $children $name]} {
    return [lindex [lsort -dictionary [lmap child [dict get $children $name] {first_partition $child}]] 0]
  }
  # trim buffers behind a pin buffer are passed through
  set cell [get_cells $name]
  while {1} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set partitions {}
    set trims {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[get_property $load ref_name] eq $bank_master} {
        lappend partitions [get_full_name $load]
      } elseif {[string match clkbuf_*trim_* [get_full_name $load]]} {
        lappend trims $load
      }
    }
    if {[llength $partitions] || [llength $trims] != 1} {
      break
    }
    set cell [lindex $trims 0]
  }
  if {[llength $partitions] != 1} {
    stop "$name clocks [llength $partitions] partitions"
  }
  return [lindex $partitions 0]
}

proc branches {name} {
  global children
  if {![dict exists $children $name] || [llength [dict get $children $name]] != 2} {
    set count [expr {[dict exists $children $name] ? [llength [dict get $children $name]] : 0}]
    stop "$name has $count trunk buffers below it, not 2"
  }
  set order [lsort -dictionary -index 0 [lmap child [dict get $children $name] {list [first_partition $child] $child}]]
  return [lmap entry $order {lindex $entry 1}]
}

set root [lindex $roots 0]
set halves [branches $root]
set pairs [concat {*}[lmap half $halves {branches $half}]]
set pins [concat {*}[lmap pair $pairs {branches $pair}]]
foreach pin $pins {
  if {[dict exists $children $pin]} {
    stop "$pin has trunk buffers below it"
  }
}

# A wrong SPEF leaves the trunk at zero wire delay, so each trunk net must
# be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [split [sta::redirect_string_end] "\n"] {string trim $line}]
foreach name [concat $root $halves $pairs $pins {*}[dict values $above]] {
  set output [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  if {$output in $unannotated} {
    stop "$output has no parasitics in $spef"
  }
}

proc arrival {name} {
  set time [get_property [get_pins $name] arrival_max_rise]
  # a pin that no clock reaches reads -inf
  if {![string is double -strict $time] || abs($time) > 1e9} {
    stop "no arrival at $name"
  }
  return $time
}

proc pin_of {cell direction} {
  get_full_name [get_pins -of_objects [get_cells $cell] -filter "direction == $direction"]
}

proc trims {cell} {
  global above
  llength [lsearch -all [dict get $above $cell] *trim*]
}

# Mirror branches below trims are apart by design and are left out of the
# verdict.
set judged {}
set trimmed {}
proc compare {level first second direction} {
  global corner judged trimmed
  set first_pin [pin_of $first $direction]
  set second_pin [pin_of $second $direction]
  set first_time [arrival $first_pin]
  set second_time [arrival $second_pin]
  set difference [expr {$second_time - $first_time}]
  set note ""
  if {$direction eq "input" && [trims $first] + [trims $second] > 0} {
    set note ", [trims $first] and [trims $second] trims above"
    if {$level in {pin image}} {
      append note " by design"
    }
  }
  puts [format "  %s %-5s %-20s %6.1f  %-20s %6.1f  difference %+6.1f ps%s" $corner $level \
    $first_pin $first_time $second_pin $second_time $difference $note]
  set entry [list [expr {abs($difference)}] "$first_pin and $second_pin"]
  if {$level in {pin image} && $note ne ""} {
    lappend trimmed $entry
  } else {
    lappend judged $entry
  }
}

# arrivals by level
set root_pin [pin_of $root input]
puts [format "  %s %-5s %-20s %6.1f" $corner root $root_pin [arrival $root_pin]]
compare half {*}$halves input
foreach half $halves {
  compare pair {*}[branches $half] input
}
foreach half $halves {
  compare pair {*}[branches $half] output
}
foreach pair $pairs {
  compare pin {*}[branches $pair] input
}
# Each buffer of the west half against its image in the east half, the
# outermost pair first, so that a half that is late as a whole is judged
# too, not only siblings below one parent.
set west_pairs [branches [lindex $halves 0]]
set east_pairs [lreverse [branches [lindex $halves 1]]]
foreach west $west_pairs east $east_pairs {
  compare image $west $east input
}
set west_pins [concat {*}[lmap pair $west_pairs {branches $pair}]]
set east_pins [concat {*}[lmap pair $east_pairs {lreverse [branches $pair]}]]
foreach west $west_pins east $east_pins {
  compare image $west $east input
}

# verdict over halves and pairs
set tolerance 10.0
set worst [lindex [lsort -real -decreasing -index 0 $judged] 0]
set over [llength [lmap entry $judged {if {[lindex $entry 0] > $tolerance} {set entry} else continue}]]
set summary [format "%d of %d mirror pairs over %.0f ps, widest %.1f ps at %s" \
  $over [llength $judged] $tolerance {*}$worst]
if {[llength $trimmed]} {
  set widest [lindex [lsort -real -decreasing -index 0 $trimmed] 0]
  append summary [format "; %d pin pairs below trims, widest %.1f ps at %s, not judged" \
    [llength $trimmed] {*}$widest]
}
if {$over} {
  stop $summary
}
puts "PASS trunk_mirror $corner: $summary"
