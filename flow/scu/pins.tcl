# Every top pin is on M5 at the north or south edge, on an M5 track, at least 0.45 um from the
# next. A pin whose place is taken moves to the nearest free one.
set pin_places {north {} south {}}

proc place_edge_pin {name edge x} {
  global die_height pin_places
  set wanted [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  for {set step 0} {$step < 200} {incr step} {
    set x [expr {$wanted + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * 0.48}]
    set free 1
    foreach other [dict get $pin_places $edge] {
      if {abs($other - $x) < 0.45} {
        set free 0
      }
    }
    if {$free} break
  }
  if {!$free} {
    error "no free place for pin $name near $wanted um on the $edge edge"
  }
  if {$step} {
    puts [format "pin %s moved from %.3f to %.3f um" $name $wanted $x]
  }
  dict lappend pin_places $edge $x
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.3} -force_to_die_boundary
}

# The data bits spread out from the clock pin at the centre, low half to the west, at a 0.96 um pitch.
proc place_stream {edge clock valid ready data centre} {
  set pitch 0.96
  set gap 2.0
  place_edge_pin $clock $edge $centre
  for {set bit 0} {$bit < 32} {incr bit} {
    place_edge_pin "$data\[$bit\]" $edge [expr {$centre - $gap - (31 - $bit) * $pitch}]
    place_edge_pin "$data\[[expr {$bit + 32}]\]" $edge [expr {$centre + $gap + $bit * $pitch}]
  }
  place_edge_pin $valid $edge [expr {$centre - $gap - 33 * $pitch}]
  place_edge_pin $ready $edge [expr {$centre + $gap + 33 * $pitch}]
  return [list [expr {$centre - $gap - 35 * $pitch}] [expr {$centre + $gap + 35 * $pitch}]]
}

set centre [expr {$die_width / 2}]

# lookup stream, north centre
lassign [place_stream north clk lk_valid lk_ready lk_data $centre] north_west north_east

# export stream, south centre
lassign [place_stream south mgmt_clk ex_valid ex_ready ex_data $centre] south_west south_east

# Scan pins of chains through a partition sit right above or below the partition pin that they
# connect to, found through the netlist.
set north_spare {}
set south_spare {}
foreach term [[ord::get_db_block] getBTerms] {
  set name [$term getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set edge [expr {[string match scan_in* $name] ? "north" : "south"}]
  set partition_pin ""
  foreach iterm [[$term getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $bank_master} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    lappend ${edge}_spare $name
    continue
  }
  set box [$partition_pin getBBox]
  place_edge_pin $name $edge [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# control and top chain pins, west of the streams
set control_pitch 1.92
set x $north_west
foreach name [concat rst_n scan_en test_mode [lsort -dictionary $north_spare]] {
  place_edge_pin $name north $x
  set x [expr {$x - $control_pitch}]
}
set x $south_west
foreach name [concat mgmt_rst_n [lsort -dictionary $south_spare]] {
  place_edge_pin $name south $x
  set x [expr {$x - $control_pitch}]
}

foreach term [[ord::get_db_block] getBTerms] {
  if {![llength [$term getBPins]]} {
    error "pin [$term getName] has no place"
  }
}
