# Detailed routing
source flow/lib/setup.tcl
source flow/$level/setup.tcl
open_stage 5_1_grt
set_propagated_clock [all_clocks]

# Route on the global router's layers, with the thread count pinned so that a run repeats exactly
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -output_maze $out_dir/5_2_route_maze.log \
  -or_seed 1 -save_guide_updates -verbose 1 -drc_report_iter_step 5

# Stop on markers or open nets, keeping the database for inspection
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers"
if {$markers > 0 || ![grt::have_detailed_routes]} {
  save_stage 5_2_route_failed
  error "detailed route left $markers markers or unrouted nets"
}
check_antennas -report_file $out_dir/5_2_route_antennas.rpt

save_stage 5_2_route
