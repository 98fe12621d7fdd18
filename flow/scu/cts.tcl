source flow/common/kit.tcl
source flow/common/load.tcl
source flow/common/scan_reorder.tcl
source flow/scu/config.tcl
source flow/scu/clock.tcl
set_thread_count $threads
read_db $build_dir/place.odb
read_kit_liberty $corners {}
read_driver_liberty $corners
read_bank_liberty $corners
read_sdc constraints/$design.func.sdc
set_kit_parasitics
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_dont_use $kit_dont_use

# The platform gives clock wires about the resistance of M2. The trees are
# routed on M4 to M7, so they are estimated with that of M5.
set_wire_rc -clock -layer $clock_layer

set block [ord::get_db_block]
set core [$block getCoreArea]
set bank_box [[$block findInst u_bank0] getBBox]
set trunk_y [ord::dbu_to_microns [expr {([$bank_box yMax] + [$core yMax]) / 2}]]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set clock_net [[$block findBTerm clk] getNet]

# The partition clock pins leave the net while the register trees are
# built, so that the builder neither clusters them with the top's registers
# nor counts them as its farthest sinks.
set bank_pins {}
for {set index 0} {$index < 8} {incr index} {
  set iterm [[$block findInst u_bank$index] findITerm clk]
  set box [$iterm getBBox]
  lappend bank_pins [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  $iterm disconnect
}

# register trees of both clocks, with the clock gates balanced by the
# builder, in LVT only. Buffers stand at most 80 um apart along the
# builder's wires. With its own spacing, the branch to the east end of the
# partition row ran through two nets of 171 and 173 um that cost 89 and
# 102 ps at SS on the placement estimates, and three leaves there stayed
# 75 ps after the trim target (registers 573.5 to 783.3 ps). At 80 um on the
# same placement the registers lay at 526.7 to 668.6 ps, every late leaf
# found a clock gate input within the feed reach, and the tree stage's
# estimate of the flat skew fell from 93.9 to 69.3 ps at SS.
set clock_buffer_distance 80
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets -distance_between_buffers $clock_buffer_distance
unset_dont_use *_ASAP7_75t_SL
set_dont_use $kit_dont_use

# Wide leaves. The builder gives the registers behind a clock gate a single
# leaf buffer when they number no more than a cluster, however far apart
# they lie, and in the bands such leaves spanned up to 254 um with 30
# registers (199.8 ps of clock-pin slew at TT). A leaf whose loads span more
# than the cluster diameter is cut into equal lengths along its longer side,
# and each piece after the first gets a copy of the leaf's driver, fed from
# the same net and placed at the middle of its loads.
set leaf_span 60.0
set feed_reach 100.0
set split 0
set feeds 0
proc inside_partition {x y} {
  global bank_master
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set loads {}
      break
    }
    lappend loads $iterm
  }
  if {[llength $loads] < 2} continue
  set box [$net getTermBBox]
  set horizontal [expr {[$box dx] >= [$box dy]}]
  set span [ord::dbu_to_microns [expr {$horizontal ? [$box dx] : [$box dy]}]]
  if {$span <= $leaf_span} continue
  set pieces [expr {int(ceil($span / $leaf_span))}]
  set low [expr {$horizontal ? [$box xMin] : [$box yMin]}]
  set groups [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set position [expr {$horizontal ? $x : $y}]
    set piece [expr {min($pieces - 1, int(($position - $low) / ([ord::microns_to_dbu $span] / double($pieces))))}]
    dict lappend groups $piece $iterm
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set master [[[$driver getInst] getMaster] getName]
  set centres {}
  foreach piece [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $piece]
    lappend centres [list $members [mean [lmap iterm $members {lindex [$iterm getAvgXY] 1}]] \
      [mean [lmap iterm $members {lindex [$iterm getAvgXY] 2}]]]
  }
  # A piece far from the driver of the leaf's input net would lengthen that
  # net: in the third pass a copy 248 um away took 327.2 ps of input slew at
  # SS on a net that a BUFx8 drove over 352 um. When a piece lies farther
  # than the feed reach, every piece of the leaf hangs on one feed buffer,
  # half way from that driver to the pieces' centre, so that the pieces keep
  # equal depth.
  set parent [$input getFirstOutput]
  if {$parent ne "NULL"} {
    lassign [[$parent getInst] getLocation] parent_x parent_y
    set reach 0
    foreach centre $centres {
      lassign $centre members x y
      set reach [expr {max($reach, abs($x - $parent_x) + abs($y - $parent_y))}]
    }
    if {$reach > [ord::microns_to_dbu $feed_reach]} {
      set centre_x [mean [lmap centre $centres {lindex $centre 1}]]
      set centre_y [mean [lmap centre $centres {lindex $centre 2}]]
      set feed_x [expr {($parent_x + $centre_x) / 2}]
      set feed_y [expr {($parent_y + $centre_y) / 2}]
      if {[inside_partition $feed_x $feed_y]} {
        set feed_x $centre_x
        set feed_y $centre_y
      }
      set feed [add_clock_buffer feed_$feeds $clock_root_buffer $input [ord::dbu_to_microns [expr {round($feed_x)}]] \
        [ord::dbu_to_microns [expr {round($feed_y)}]] [list [[$driver getInst] findITerm A]]]
      set input [[$feed findITerm Y] getNet]
      incr feeds
    }
  }
  set first 1
  foreach centre $centres {
    lassign $centre members x y
    if {$first} {
      [$driver getInst] setLocation [expr {round($x)}] [expr {round($y)}]
      set first 0
      continue
    }
    add_clock_buffer split_$split $master $input [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] $members
    incr split
  }
}
puts "split: $split buffers for leaves wider than $leaf_span um, $feeds feed buffers for pieces farther than $feed_reach um"

# Clock buffer spread. The builder puts both trees' roots, their first
# levels and its delay buffers at one spot of a channel: in the third pass
# 25 buffers lay within 8 x 4 um of the centre channel and drew 0.26 mW,
# and sign-off read the top's worst drop there (2.21% on VSS, where no
# other place read over 1.13%). With its buffers at most 80 um apart it
# also stacks the first level of a tree with its delay buffers, and release
# 1.1 read 2.012% on VSS at 8 buffers within 1 x 2.5 um of the channel
# between u_bank4 and u_bank5. Every group of at least four clock buffers
# within the spread reach of one of them is therefore set apart along its
# column, one every six rows, centred where they were, each side of the
# group's middle apart. The legalizer then moves the logic around them.
set spread_reach 12.0
set spread_rows 6
set spread_least 4
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [$core yMin]
set clock_cells {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  lappend clock_cells [list [$inst getName] $x $y $inst]
}
set clock_cells [lsort -index 0 $clock_cells]
set taken {}
set spread_groups 0
set spread_cells 0
foreach seed $clock_cells {
  lassign $seed seed_name seed_x seed_y
  if {[dict exists $taken $seed_name]} continue
  set cluster {}
  foreach entry $clock_cells {
    lassign $entry name x y
    if {[dict exists $taken $name]} continue
    if {[ord::dbu_to_microns [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] <= $spread_reach} {
      lappend cluster $entry
    }
  }
  if {[llength $cluster] < $spread_least} continue
  foreach entry $cluster {
    dict set taken [lindex $entry 0] 1
  }
  set middle [mean [lmap entry $cluster {lindex $entry 1}]]
  foreach side {west east} {
    set column {}
    foreach entry $cluster {
      if {([lindex $entry 1] < $middle) == ($side eq "west")} {
        lappend column $entry
      }
    }
    # by place, and by name where places tie
    set column [lsort -integer -index 2 [lsort -index 0 $column]]
    if {![llength $column]} continue
    set centre [mean [lmap entry $column {lindex $entry 2}]]
    set count [llength $column]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $column $index] name x y inst
      set target [expr {$centre + ($index - ($count - 1) / 2.0) * $spread_rows * $row_height}]
      set target [expr {$core_y0 + round(($target - $core_y0) / $row_height) * $row_height}]
      $inst setLocation $x $target
    }
  }
  incr spread_groups
  incr spread_cells [llength $cluster]
}
puts "spread: $spread_cells clock buffers in $spread_groups groups of at least $spread_least within $spread_reach um, one every $spread_rows rows"
detailed_placement

set_propagated_clock [all_clocks]

# the clock port that a clock net hangs from, through buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The builder gives the free registers of both bands one tree, rooted in
# the centre channel, so a leaf in the north band can hang on a branch of the
# south band and arrive 100 ps after the gated registers. A leaf of free
# registers that is late against the 90th percentile is driven instead from
# the clock input of the nearest clock gate, which is early, and the trim
# below brings it back to the target.
set trim_buffer [lindex $clock_buffers 1]
set trim_tolerance 15.0
estimate_parasitics -placement
set leaves [leaf_arrivals SS]
set times [lsort -real [concat {*}[dict values $leaves]]]
set target [lindex $times [expr {int(0.9 * [llength $times])}]]
set gate_inputs {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm CLK] getNet]
    if {[clock_port $input] eq "clk"} {
      lappend gate_inputs [list $inst $input]
    }
  }
}
# A gate's input net whose own driver lies farther than the feed reach is
# passed over, because the leaf would lengthen it: in the release run three
# pieces of one split leaf were moved onto a gate's input net driven 249 um
# away, and their inputs read up to 357.8 ps of slew at SS.
set redriven 0
set far 0
dict for {net values} $leaves {
  if {[mean $values] - $target <= $trim_tolerance || [clock_port $net] ne "clk"} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set nearest ""
  foreach entry $gate_inputs {
    lassign $entry gate input
    set feeder [$input getFirstOutput]
    if {$feeder eq "NULL"} continue
    lassign [[$feeder getInst] getLocation] feeder_x feeder_y
    if {abs($feeder_x - $x) + abs($feeder_y - $y) > [ord::microns_to_dbu $feed_reach]} continue
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $input
      set best $distance
    }
  }
  if {$nearest eq ""} {
    incr far
    continue
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $nearest
  incr redriven
}

# Branch buffers left without a load go now, because they would load their
# parent net until the scan reorder removes them and so make its leaves
# early after the trim.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "redrive: $redriven late leaves of free registers, $far left with no gate input net driven within $feed_reach um,\
  $removed buffers left without a load removed"

# Skew trim. The builder balances the gated and the free registers only
# coarsely, so a leaf net whose registers arrive early against the 90th
# percentile of the top's registers gets a buffer after its driver, one more
# in each round, until none is early by more than the tolerance. A net that
# drives more than registers is left as it is, because a buffer there would
# delay its late branches too.
set trims 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals SS]
  set times [lsort -real [concat {*}[dict values $leaves]]]
  if {$round == 0} {
    set target [lindex $times [expr {int(0.9 * [llength $times])}]]
  }
  set early {}
  dict for {net values} $leaves {
    if {$target - [mean $values] <= $trim_tolerance} continue
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lappend early $net
    }
  }
  puts [format "trim: round %d, registers %.1f to %.1f ps, target %.1f, %d of %d leaves early" $round \
    [lindex $times 0] [lindex $times end] $target [llength $early] [dict size $leaves]]
  if {![llength $early]} {
    break
  }
  foreach net $early {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    # The trim buffer copies the leaf's driver. A weaker one left up to 30
    # registers at 194 ps of clock slew at TT.
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster $trim_buffer]
    }
    add_clock_buffer trim_$trims [$master getName] $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $loads
    incr trims
  }
}
puts "trim: $trims buffers"

# Partition trunk in the north band, straight from the clock port to a
# buffer between each half's four partitions, then to a buffer between each
# pair and to one above each clock pin. Every branch of a level has the same
# length.
set trunk_root [add_clock_buffer bank_root $clock_root_buffer $clock_net $clock_x $trunk_y {}]
set pin_buffer [lindex $clock_buffers end]
foreach {half first} {west 0 east 4} {
  set pins [lrange $bank_pins $first [expr {$first + 3}]]
  set half_x [mean [lmap pin $pins {lindex $pin 1}]]
  set half [add_clock_buffer bank_$half $clock_root_buffer [[$trunk_root findITerm Y] getNet] $half_x $trunk_y {}]
  foreach pair {0 2} {
    set pair_pins [lrange $pins $pair [expr {$pair + 1}]]
    set pair_x [mean [lmap pin $pair_pins {lindex $pin 1}]]
    set pair_buffer [add_clock_buffer bank_pair[expr {$first + $pair}] $pin_buffer [[$half findITerm Y] getNet] \
      $pair_x $trunk_y {}]
    foreach pin $pair_pins {
      lassign $pin iterm pin_x
      set index [string range [[$iterm getInst] getName] end end]
      add_clock_buffer bank_pin$index $pin_buffer [[$pair_buffer findITerm Y] getNet] $pin_x $trunk_y [list $iterm]
    }
  }
}

# Arrival windows at one corner: the top's registers, and the partitions'
# registers as their pin arrival plus the least and the greatest insertion
# of the view.
proc windows {corner} {
  lassign [clock_arrivals clk $corner] own banks
  lassign [bank_insertion $corner] least greatest
  return [list [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] \
    [expr {[tcl::mathfunc::min {*}$banks] + $least}] [expr {[tcl::mathfunc::max {*}$banks] + $greatest}]]
}

# The two windows are centred on each other at the slow corner by delay
# buffers at the clock port, one at a time ahead of the branch that arrives
# early. Only that branch is delayed, and the loop stops once the centres
# lie within half a buffer or have changed order, because delaying both
# branches in turn only raised the latency. The builder's trees hang from
# the port by more than one root, so the top's branch is every load of the
# port but the trunk's, and its delay buffer is the root buffer.
set delay_buffer [lindex $clock_buffers 0]
set balance_tolerance 12.0
set delays 0
set bank_branch [$trunk_root findITerm A]
set early_side ""
for {set step 0} {$step < 40} {incr step} {
  estimate_parasitics -placement
  lassign [windows SS] own_early own_late bank_early bank_late
  set gap [expr {($bank_early + $bank_late - $own_early - $own_late) / 2}]
  puts [format "balance: top registers %.1f to %.1f ps, partition registers %.1f to %.1f ps, centres %.1f ps apart" \
    $own_early $own_late $bank_early $bank_late $gap]
  set side [expr {$gap > 0 ? "top" : "bank"}]
  if {abs($gap) < $balance_tolerance || ($early_side ne "" && $side ne $early_side)} {
    break
  }
  set early_side $side
  if {$side eq "top"} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[[$iterm getInst] getName] ne [[$bank_branch getInst] getName]} {
        lappend loads $iterm
      }
    }
    add_clock_buffer delay_$delays $clock_root_buffer $clock_net $clock_x $trunk_y $loads
  } else {
    set buffer [add_clock_buffer delay_$delays $delay_buffer $clock_net $clock_x $trunk_y [list $bank_branch]]
    set bank_branch [$buffer findITerm A]
  }
  incr delays
}
puts "balance: $delays buffers"

detailed_placement
scan_reorder {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]}
global_connect
detailed_placement
check_placement -verbose

# timing against the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]
estimate_parasitics -placement
foreach corner $corners {
  lassign [windows $corner] own_early own_late bank_early bank_late
  puts [format "clk %s: top registers %.1f to %.1f ps, partition registers %.1f to %.1f ps, flat skew %.1f ps" \
    $corner $own_early $own_late $bank_early $bank_late \
    [expr {max($own_late, $bank_late) - min($own_early, $bank_early)}]]
  lassign [clock_arrivals mgmt_clk $corner] own
  puts [format "mgmt_clk %s: registers %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}
report_clock_skew -setup -digits 1

# scan enable and test mode free, as in the repair before the tree
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner $corners {
  puts [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}

write_db $build_dir/cts.odb
