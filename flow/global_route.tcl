# Global route with the layer plan, then repair on global-route parasitics
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/4_5_stitch.odb

set block [ord::get_db_block]
set_thread_count $num_threads
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# layers
# Signals and clocks stop at M7. M8 and M9 carry only the supply straps.
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_global_routing_layer_adjustment ${signal_min_layer}-${signal_max_layer} 0.25
set_global_routing_layer_adjustment M2 0.5

pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port delays count from the mean clock arrival at the registers, which the routed clock wires move, so the
# SDC is read again on these parasitics. Read before them, the scan input ports missed hold at sign-off by 13 ps.
# It is read with the input-port hold margin, so the hold slacks that this stage reports count it.
read_constraints_for_hold
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair
# Setup in the functional mode, hold with the test inputs free, as after the stitch. Hold repair here keeps to
# BUFx2. With the delay cells as well (runs clean-10 and clean-11) it put an HB4xp67, 120 ps at SS, ahead of the
# input buffers of req3_data[51] and [53], which also feed setup-critical loads, and the stage ended at -6 to -14 ps
# of setup once the repaired nets were routed again.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Rerouting the repaired nets moved hold by up to 16 ps in the first run of this stage (+4 ps after repair, -11.6 ps
# once the incremental route had ended), so a second round repairs on the rerouted nets.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns -max
global_connect
check_supplies
write_db $build_dir/5_1_grt.odb
