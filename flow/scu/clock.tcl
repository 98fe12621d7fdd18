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

# clk arrival in ps at SS at each partition clock pin
proc clock_pin_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [$pin instance]
    if {[[$inst cell] name] eq $::bank_master} {
      dict set arrivals [get_full_name $inst] [expr {1e12 * [dict get $corners SS]}]
    }
  }
  return $arrivals
}

# A trim buffer stands beside the driver that it delays and takes over the
# driver's loads, so that the net that feeds the driver keeps its routed
# wire and only the net behind the driver is routed again. Release 1.2's
# trims stood ahead of the driver instead: the feed net clknet_feed_4 then
# lost its wire for a new pin, came back with 3.1 kohm to that pin (2.0 kohm
# to the driver's pin on the routed database) and a slew of 175 ps there, and its leaf of eight g_merge[6]
# registers, trimmed three times, came out at 709.4 ps at SS, 51.9 ps after
# every other register of the top (flat skew 101.6 ps). The buffer takes the
# driver's own master when that is a buffer, since it now drives the
# driver's load, and the given one (the largest clock buffer) behind a
# clock gate. The net left between driver and buffer keeps its name and
# its extracted wire until it is routed again, so the trim reads a step a
# few ps larger than routing gives.
proc trim_behind {output name master} {
  set driver_master [[[$output getInst] getMaster] getName]
  if {[string match BUF* $driver_master]} {
    set master $driver_master
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[$output getInst] getLocation] x y
  add_clock_buffer $name $master [$output getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $loads
}

# earliest and latest clock arrival in ps at SS, the top's registers by
# leaf and the partitions' by clock pin and their view's insertion
proc window_ends {} {
  lassign [bank_insertion SS] least greatest
  set own [concat {*}[dict values [leaf_arrivals SS]]]
  set pins [dict values [clock_pin_arrivals]]
  return [list [expr {min([tcl::mathfunc::min {*}$own], [tcl::mathfunc::min {*}$pins] + $least)}] \
    [expr {max([tcl::mathfunc::max {*}$own], [tcl::mathfunc::max {*}$pins] + $greatest)}]]
}

# a leaf that clocks flip-flops alone
proc registers_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc trim_report {step} {
  global bank_master
  lassign [bank_insertion SS] least greatest
  set pins [clock_pin_arrivals]
  set own [concat {*}[dict values [leaf_arrivals SS]]]
  puts [format "eco trim: %s, top registers %.1f to %.1f ps, partition pins %.1f to %.1f ps, their registers %.1f to %.1f ps" \
    $step [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]] \
    [expr {[tcl::mathfunc::min {*}[dict values $pins]] + $least}] [expr {[tcl::mathfunc::max {*}[dict values $pins]] + $greatest}]]
}

# Partition clock pins. In each round the k earliest pins get one more
# buffer behind their pin buffer, for the k that leaves the least spread,
# taking a buffer as one step, while that narrows the spread; the buffers
# are then inserted and the pins read again, in up to four rounds. A buffer
# adds 24 to 27 ps, so a fixed target left one pin 11 ps over it and one
# 12 ps under (22.6 ps of spread where 12.7 ps had been), and a target read
# again in each round moved every pin later. No pin is planned past half a
# step above the latest pin of the first round: in release 1.2's kit-update
# ECO the pins spread over 19.8 ps, each round moved the earliest past the
# latest, and all eight ended 38 ps later (384.5 to 404.3 ps, then 422.1 to
# 438.0 ps), which raised the window's top and sent 554 of the top's leaves
# to a trim.
proc trim_pins {step master prefix first reread} {
  set block [ord::get_db_block]
  set added 0
  set ceiling [expr {[tcl::mathfunc::max {*}[dict values [clock_pin_arrivals]]] + $step / 2.0}]
  for {set round 0} {$round < 4} {incr round} {
    set times [clock_pin_arrivals]
    set planned {}
    while {1} {
      set sorted [lsort -real -stride 2 -index 1 $times]
      set names [dict keys $sorted]
      set values [dict values $sorted]
      set best_spread [expr {[lindex $values end] - [lindex $values 0]}]
      set best {}
      for {set count 1} {$count < [llength $names]} {incr count} {
        set moved [lmap value [lrange $values 0 [expr {$count - 1}]] {expr {$value + $step}}]
        set all [concat $moved [lrange $values $count end]]
        set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        if {$spread < $best_spread - 0.5 && [tcl::mathfunc::max {*}$moved] <= $ceiling} {
          set best_spread $spread
          set best [lrange $names 0 [expr {$count - 1}]]
        }
      }
      if {![llength $best]} {
        break
      }
      foreach name $best {
        dict set times $name [expr {[dict get $times $name] + $step}]
        lappend planned $name
      }
    }
    if {![llength $planned]} {
      break
    }
    foreach name $planned {
      set net [[[$block findInst $name] findITerm clk] getNet]
      trim_behind [$net getFirstOutput] $prefix[expr {$first + $added}] $master
      incr added
    }
    $reread
  }
  trim_report "partition pins"
  return $added
}

# Setup against the tree's trims. The tree stage trims leaves on placement
# estimates, and in release 1.3's routed top the leaf of u_intake.skid_count
# sat behind four of its trims at 638.4 ps at SS, near the top of the
# window, while its path into u_decoder.dst_op[4] had 4.1 ps of setup. A
# leaf that launches a path below the setup margin loses the trim buffer
# that drives it, one in each round, when that buffer is fed by a net of
# its own and the leaf's earliest register stays above the window's lower
# end. The buffer's driver takes over the leaf net, so the leaf keeps its
# wire.
proc untrim_setup {margin step reread} {
  set removed 0
  for {set round 0} {$round < 3} {incr round} {
    set leaves [leaf_arrivals SS]
    set low [lindex [window_ends] 0]
    set buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL" || ![dict exists $leaves $net]} continue
      if {[tcl::mathfunc::min {*}[dict get $leaves $net]] - $step < $low} continue
      set output [$net getFirstOutput]
      if {$output eq "NULL"} continue
      set buffer [$output getInst]
      if {![string match clkbuf_*trim_* [$buffer getName]] || $buffer in $buffers} continue
      set input [[$buffer findITerm A] getNet]
      if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] || ![registers_only $net]} continue
      lappend buffers $buffer
    }
    if {![llength $buffers]} {
      break
    }
    foreach buffer $buffers {
      set input [[$buffer findITerm A] getNet]
      set leaf [[$buffer findITerm Y] getNet]
      set driver [$input getFirstOutput]
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      $driver disconnect
      $driver connect $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $input
      incr removed
    }
    $reread
    trim_report "setup, round $round, [llength $buffers] trim buffers taken out ahead of leaves below [format %.1f $margin] ps"
  }
  return $removed
}

# Post-route trim of the top's leaves, below the latest register. Flat
# timing reads the late spread as about 1.05 times the window plus 11.5 ps,
# because the partitions' latest registers lie later in the flat design
# than their view's insertion says, and a window of 90 ps gave 106.0 ps at
# SS against the 100 ps limit.
set trim_window 75.0
set trim_step 25.0

# A hold pass trims again while the window on the extraction lies more
# than half a step above the trim's. The relation above does not hold for
# every result: the first session of release 1.2's kit-update ECO read a
# window of 87.3 ps and a flat skew of 77.1 ps at SS.
set trim_window_limit [expr {$trim_window + $trim_step / 2}]

# Leaves of the top's registers alone, with a register more than the window
# below the latest register of either kind, get a buffer behind their
# driver, one more in each round. A leaf whose latest register would then
# pass the top of the window is left, because the window would rise with it.
proc trim_leaves {window step master prefix first reread} {
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set leaves [leaf_arrivals SS]
    set high [lindex [window_ends] 1]
    set floor [expr {$high - $window}]
    set outputs {}
    dict for {net values} $leaves {
      if {[tcl::mathfunc::min {*}$values] >= $floor || [tcl::mathfunc::max {*}$values] + $step > $high} continue
      if {[registers_only $net]} {
        lappend outputs [$net getFirstOutput]
      }
    }
    if {![llength $outputs]} {
      break
    }
    foreach output $outputs {
      trim_behind $output $prefix[expr {$first + $added}] $master
      incr added
    }
    $reread
    trim_report "leaves, round $round, [llength $outputs] early below [format %.1f $floor] ps"
  }
  return $added
}
