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

# A buffer named clkbuf_NAME on the input net drives the named loads through
# a net named clknet_NAME. The Verilog writer cannot tell an instance from a
# net of the same name, so the two names differ.
proc add_clock_buffer {name master input x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# clk arrival at the top's registers in ps at one corner, by leaf net
proc leaf_arrivals {corner} {
  global bank_master
  set leaves {}
  dict for {pin arrival} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq $bank_master} continue
    dict lappend leaves [[$inst findITerm CLK] getNet] [expr {1e12 * [dict get $arrival $corner]}]
  }
  return $leaves
}
