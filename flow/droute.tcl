source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# DETAILED ROUTE
# A session of its own on the written global route and its guides. Routed in the same session as
# the global route and its repairs, identical guides gave a different block in every clean build
# (runs 21 to 28); from the files, two routes at 11 threads gave the same database (run 32).
read_db $build_dir/5_4_global_route.odb
read_guides $build_dir/5_4_route.guide
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# The technology LEF has no antenna rules, so check_antennas is a report and no diode is placed.
detailed_route \
    -output_drc $report_dir/5_5_route_drc.rpt \
    -droute_end_iter $detailed_route_iterations \
    -verbose 1
check_antennas -report_file $report_dir/5_5_antenna.txt

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
write_db $build_dir/5_5_route.odb
