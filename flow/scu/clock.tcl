# least and greatest insertion delay of the partition, clock pin to its
# registers, from the rising-edge clock tree arcs of its view
proc bank_insertion {corner} {
  set text [read [open [bank_liberty $corner]]]
  set found {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path in [bank_liberty $corner]"
    }
    lappend found $value
  }
  return $found
}

# Clock arrival in ps at the top's registers and at the partition clock pins,
# midway between early and late, from the same measure as the port budgets.
proc clock_arrivals {clock corner} {
  global bank_master
  set own {}
  set banks {}
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    return [list $own $banks]
  }
  dict for {pin times} [dict get $latencies $clock] {
    set time [expr {1e12 * [dict get $times $corner]}]
    if {[[[$pin instance] cell] name] eq $bank_master} {
      lappend banks $time
    } else {
      lappend own $time
    }
  }
  return [list $own $banks]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
