source flow/scu/config.tcl
# routing alone runs on eight threads, pinned so that it repeats
set_thread_count 8
read_db $build_dir/global_route.odb

set_routing_layers -signal [join $route_layers -]
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 4 -save_guide_updates -verbose 1

set markers [regexp -all {violation type} [read [open $build_dir/route_drc.rpt]]]
puts "route: $markers violations"
write_db $build_dir/route.odb
