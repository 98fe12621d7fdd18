source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins sit in the middle of their edge, eight M5 tracks apart. On the north
# edge the source port lies west of the destination port, as the sub-banks
# that take them, with clock, reset, scan and status between the two.
set north [list \
  [concat src_credit src_valid [bus src_op 50]] \
  [concat scan_en [bus scan_in 2] clk rst_n idle] \
  [concat dst_credit dst_valid [bus dst_op 50]]]
set south [list [concat [bus scan_out 2] rec_credit rec_valid [bus rec_data 80]]]

set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {8 * $track_pitch}]
set group_gap 2.0

# A pin beside an M5 strap breaks the end-of-line and spacing rules, which
# the router cannot mend since both shapes are fixed, so such tracks are
# skipped.
proc near_strap {x} {
  global strap_width strap_spacing strap_pitch strap_offset strap_clearance
  set reach [expr {$strap_width / 2 + 0.012 + $strap_clearance}]
  set pair [expr {$strap_width + $strap_spacing}]
  set phase [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
  return [expr {$phase < $reach || $phase > $strap_pitch - $reach || abs($phase - $pair) < $reach}]
}

set placed {}
foreach {edge groups} [list N $north S $south] {
  set span [expr {([llength [concat {*}$groups]] - [llength $groups]) * $pin_pitch + ([llength $groups] - 1) * $group_gap}]
  set x [expr {($die_width - $span) / 2}]
  set y [expr {$edge eq "N" ? $die_height : 0}]
  foreach group $groups {
    foreach pin $group {
      if {[$block findBTerm $pin] eq "NULL"} {
        error "no port $pin"
      }
      set track_x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
      while {[near_strap $track_x]} {
        set track_x [expr {$track_x + $track_pitch}]
      }
      set x $track_x
      place_pin -pin_name $pin -layer $pin_layer -location [list $track_x $y] \
        -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
      lappend placed $pin
      set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x - $pin_pitch + $group_gap}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place"
  }
}

write_db $build_dir/pins.odb
