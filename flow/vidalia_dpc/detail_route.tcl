# Vidalia-DPC top detailed routing

set top_build build/vidalia_dpc
set report_dir $top_build/reports

read_db $top_build/5_global_route.odb
source flow/vidalia_dpc/stage_settings.tcl
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)

# Route in detail
# Memory grows with each thread (17 GB at four), so the thread count is
# the stage's own.
set_thread_count $route(threads)
detailed_route \
    -output_drc $report_dir/5_route_drc.rpt \
    -droute_end_iter $route(end_iteration) \
    -verbose 1
check_antennas -report_file $report_dir/5_antenna.rpt

write_db $top_build/5_route.odb
puts "route: wrote $top_build/5_route.odb"
