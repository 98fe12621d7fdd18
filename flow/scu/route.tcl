source flow/scu/config.tcl
# routing alone runs on eight threads, pinned so that it repeats
set_thread_count 8
read_db $build_dir/global_route.odb

set_routing_layers -signal [join $route_layers -]

# Trunk on M6. The global router put the trunk's runs on M4 or M6 by
# congestion, so in release 1.1 the east half's feed (M4) arrived 32.6 ps
# after the west half's (M6) at SS, and 51.8 ps in release 1.2's route.
# Every net between the trunk root and the pin buffers gets guides on M1 to
# M6 over its pins' cells and one guide on M6 along the whole run, so that
# mirror branches have the same wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_span {lines low high} {
  set first [lindex $lines 0]
  set last [lindex $lines end]
  foreach line $lines {
    if {$line <= $low} {
      set first $line
    }
    if {$line > $high} {
      set last $line
      break
    }
  }
  return [list $first $last]
}
set trunk_nets 0
foreach net [$block getNets] {
  if {![regexp {^clknet_bank_(root|west|east|pair\d)$} [$net getName]]} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set run_low {}
  set run_high {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lassign [gcell_span $grid_x [$box xMin] [$box xMax]] x_low x_high
    lassign [gcell_span $grid_y [$box yMin] [$box yMax]] y_low y_high
    foreach name {M1 M2 M3 M4 M5 M6} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    }
    lappend run_low $x_low
    lappend run_high $x_high
    set run_y [list $y_low $y_high]
  }
  set layer [$tech findLayer M6]
  odb::dbGuide_create $net $layer $layer [odb::new_Rect [tcl::mathfunc::min {*}$run_low] [lindex $run_y 0] \
    [tcl::mathfunc::max {*}$run_high] [lindex $run_y 1]] 0
  incr trunk_nets
}
if {$trunk_nets != 7} {
  error "route: $trunk_nets trunk nets found, expected 7"
}
puts "route: $trunk_nets trunk nets guided on M6"

detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 4 -save_guide_updates -verbose 1

set markers [regexp -all {violation type} [read [open $build_dir/route_drc.rpt]]]
puts "route: $markers violations"
write_db $build_dir/route.odb
