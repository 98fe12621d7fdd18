source flow/scu/config.tcl
source flow/scu/trunk_guard.tcl
# routing alone runs on eight threads, pinned so that it repeats
set_thread_count 8
read_db $build_dir/route_trunk.odb

set_routing_layers -signal [join $route_layers -]

# the trunk, routed in the stage before, with the guard beside its runs
trunk_guard_begin
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 4 -save_guide_updates -verbose 1
trunk_guard_audit route
trunk_guard_remove

set markers [regexp -all {violation type} [read [open $build_dir/route_drc.rpt]]]
puts "route: $markers violations"
write_db $build_dir/route.odb
