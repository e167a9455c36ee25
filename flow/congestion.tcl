# Congestion of the placed design from a global route
source flow/settings.tcl
load_stage $build_dir/3_place.odb 0
source $platform_dir/setRC.tcl
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_global_routing_layer_adjustment ${signal_min_layer}-${signal_max_layer} 0.25
set_thread_count $num_threads

global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $build_dir/reports/3_congestion.rpt
