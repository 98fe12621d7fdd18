source flow/scu_bank/config.tcl
# routing alone runs on eight threads, pinned so that it repeats
set_thread_count 8
read_db $build_dir/global_route.odb

set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 24 -save_guide_updates -verbose 1

write_db $build_dir/route.odb
