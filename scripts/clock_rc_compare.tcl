# tree-stage clock estimates against the extraction (make scu-clock-rc-compare)
source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
source flow/scu/clock.tcl
set_thread_count $threads

read_db $::env(CLOCK_RC_DB)
read_kit_liberty {SS FF} {}
read_driver_liberty {SS FF}
read_bank_liberty {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

proc top_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[[[$pin instance] cell] name] eq $::bank_master} continue
    dict set found [get_full_name $pin] [expr {1e12 * [dict get $corners SS]}]
  }
  return $found
}

set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set kit [top_arrivals]

source $::env(CLOCK_RC_FIT)
set_wire_rc -clock -resistance [lindex $rc_calibration_clock 0] -capacitance [lindex $rc_calibration_clock 1]
estimate_parasitics -placement
set fitted [top_arrivals]

read_spef -corner SS $::env(CLOCK_RC_SPEF)
read_spef -corner FF $::env(CLOCK_RC_SPEF)
set extracted [top_arrivals]

proc summary {label estimate extracted} {
  set differences {}
  dict for {pin time} $extracted {
    if {![dict exists $estimate $pin]} {
      error "clock_rc_compare: no $label arrival at $pin"
    }
    lappend differences [expr {[dict get $estimate $pin] - $time}]
  }
  set count [llength $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
  set square 0.0
  foreach value $differences {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set times [dict values $estimate]
  puts [format "clock_rc %s: %d registers, %.1f to %.1f ps, estimate minus extracted mean %.1f ps, deviation %.1f ps, %.1f to %.1f ps" \
    $label $count [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [expr {sqrt($square / $count)}] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
set times [dict values $extracted]
puts [format "clock_rc extracted: %d registers, %.1f to %.1f ps" [dict size $extracted] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
summary "kit M5 wire" $kit $extracted
summary "fitted wire" $fitted $extracted

# registers whose estimate differs most and least from the extraction
set ranked {}
dict for {pin time} $extracted {
  lappend ranked [list [expr {[dict get $kit $pin] - $time}] $pin]
}
set ranked [lsort -real -index 0 $ranked]
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  puts [format "clock_rc register %s: kit estimate minus extracted %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
