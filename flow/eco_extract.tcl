# ECO stages, extraction session: the routed database's parasitics, written as SPEF, and with FLOW_ECO_REPORT
# set, hold and setup on them. This session writes no database, since extraction drops the router's patches from
# the wires in memory.
# Called by flow/eco_clock.tcl and flow/eco_hold.tcl with FLOW_ECO_ODB and FLOW_ECO_SPEF set.
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $::env(FLOW_ECO_ODB)
set_thread_count $num_threads
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_ECO_SPEF)
if {[info exists ::env(FLOW_ECO_REPORT)]} {
  read_spef -corner slow $::env(FLOW_ECO_SPEF)
  read_spef -corner fast $::env(FLOW_ECO_SPEF)
  read_constraints $::env(FLOW_SDC)
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "after: hold [format %.2f $hold] ps (test inputs free), setup [format %.2f $setup] ps (func)"
  report_checks -path_delay min -corner fast -format full_clock_expanded
}
