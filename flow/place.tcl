# Timing-driven placement at the slow corner, electrical repair and legalization
source flow/settings.tcl
load_stage $build_dir/2_5_scan.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_global_routing_layer_adjustment ${signal_min_layer}-${signal_max_layer} 0.25
set_thread_count $num_threads

# Repair takes the same cells as synthesis, and the scan flops keep the drive that the swap gave them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis buffers go, so that repair sizes the nets from the placement.
remove_buffers

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/3_1_global.odb

# ports and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/3_place.odb

# timing at the slow corner
estimate_parasitics -placement
set report $build_dir/reports/3_place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# congestion from a global route on the placed cells
global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $build_dir/reports/3_place_congestion.rpt
