# Global route with the layer plan, then repair on global-route parasitics
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/4_5_stitch.odb

set block [ord::get_db_block]
set_thread_count $num_threads
set grt_slew_margin 20
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# layers
# Signals and clocks stop at M7. M8 and M9 carry only the supply straps.
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_global_routing_layer_adjustment ${signal_min_layer}-${signal_max_layer} 0.25
set_global_routing_layer_adjustment M2 0.5

# setup margin inside the pending table
# The spine's 50 ps margin covers the paths that leave the spine through the crossbar's select and OR nets (run
# drift-13). The table's own state paths end in u_spine/u_table, and in run speed-2 the worst of them lost 9.3 ps
# from global route to extraction, so the table's registers get 10 ps in place of the spine's 50 ps here, where
# the decision to route is taken. In grade-1 the 50 ps left twelve of them at -33.4 ps, and no other class under 0.
set table_setup_margin 10
proc set_table_setup_margin {} {
  set uncertainty [expr {[sdc_uncertainty setup core_clk] + $::table_setup_margin}]
  set count 0
  foreach pin $::drift_margin_pins {
    if {[string match u_spine/u_table/* [get_full_name $pin]]} {
      set_clock_uncertainty -setup $uncertainty $pin
      incr count
    }
  }
  puts "drift margins: setup margin of $::table_setup_margin ps on $count registers of the pending table"
}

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
source flow/port_skew.tcl
report_port_registers core_clk "global route"
report_port_registers fabric_clk "global route"

# repair
# Setup in the functional mode, hold with the test inputs free, as after the stitch. Hold repair here keeps to
# BUFx2. With the delay cells as well (runs clean-10 and clean-11) it put an HB4xp67, 120 ps at SS, ahead of the
# input buffers of req3_data[51] and [53], which also feed setup-critical loads, and the stage ended at -6 to -14 ps
# of setup once the repaired nets were routed again.
# Slew is repaired to 20% under the limit. Run clean-11 left nine pins at 316 to 318 ps on global-route parasitics,
# under the 320 ps limit, and in run clean-10 pins read up to 20% higher once routed (input599/A, 351 ps here and
# 421 ps routed). The hold delay cells from the stitch are kept as they are, so the repair buffers their nets rather
# than resizing them into buffers.
# Setup repair removes no buffers here: in run clean-10 it removed 15, which left nets of up to 160 um on one
# BUFx6f at 724 ps here and 457 ps at sign-off (net13890, driven from x = 38 um to loads at x = 141 to 198 um).
# They are kept for that repair only: hold repair cannot buffer a port whose net reaches a kept cell.
# The cells are found through the timer by their master, since a database name with an escaped bracket is not a
# pattern that get_cells matches (213 of the 1,425 were missed that way).
proc repair_slew {} {
  set kept [get_cells -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
  set_dont_touch $kept
  repair_design -slew_margin $::grt_slew_margin
  unset_dont_touch $kept
}
global_route -start_incremental
balance_port_registers core_clk $port_route_aim global_routing 2
repair_slew
set_spine_setup_margin
set_table_setup_margin
set_pass_setup_margin
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
clear_drift_margins
unset_case_analysis [get_ports {scan_en scan_mode}]
set_pass_setup_margin
set_hold_margins
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 10
clear_drift_margins
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Rerouting the repaired nets moved hold by up to 16 ps in the first run of this stage (+4 ps after repair, -11.6 ps
# once the incremental route had ended), so a second round repairs on the rerouted nets.
global_route -start_incremental
repair_slew
set_spine_setup_margin
set_table_setup_margin
set_pass_setup_margin
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
clear_drift_margins
unset_case_analysis [get_ports {scan_en scan_mode}]
set_pass_setup_margin
set_hold_margins
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 10
clear_drift_margins
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
set port_registers_over [expr {[report_port_registers core_clk "global route, end"] + \
                                [report_port_registers fabric_clk "global route, end"]}]

# Gate of detailed routing (plan, Routing and ECO): setup at or above 0 here with the drift margins in, no layer
# overflow, and every port register within the limit of the mean. An overflow already stops the global_route calls
# above, which run without -allow_congestion. On a miss the database is kept as 5_1_grt_failed.odb for study, and the
# stage fails without writing 5_1_grt.odb, so that detailed routing cannot start from it.
set_spine_setup_margin
set_table_setup_margin
set_pass_setup_margin
set gate_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "grt: setup with the drift margins in %.2f ps" $gate_setup]
clear_drift_margins
global_connect
check_supplies
set gate_misses {}
if {$gate_setup < 0.0} {
  lappend gate_misses [format "setup %.2f ps with the drift margins in" $gate_setup]
}
if {$port_registers_over > 0} {
  lappend gate_misses "$port_registers_over port registers over $::port_skew_limit ps from the mean"
}
if {[llength $gate_misses] > 0} {
  write_db $build_dir/5_1_grt_failed.odb
  puts "grt: gate failed, no detailed routing: [join $gate_misses {; }]"
  exit 1
}
puts "grt: gate passed"
write_db $build_dir/5_1_grt.odb
