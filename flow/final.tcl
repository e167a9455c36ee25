# Final database, DEF, netlist and parasitics, and the routed timing by corner
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/5_5_eco_hold.odb
set_thread_count $num_threads

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v
write_sdc $build_dir/final.sdc

# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
# The port delays count from the mean clock arrival at the registers, which the parasitics move.
read_constraints $::env(FLOW_SDC)

set report $build_dir/reports/6_timing_func.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report
source flow/port_skew.tcl
report_port_registers core_clk "final"
report_port_registers fabric_clk "final"
