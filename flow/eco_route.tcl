# ECO hold stage, routing session: detailed route of the nets that have no wire, with every other net parked as
# special wiring (flow/eco_park.py), then fillers in the free sites.
# Called by flow/eco_hold.tcl with FLOW_ECO_ODB (parked) and FLOW_ECO_ROUTED set.
source flow/settings.tcl
load_stage $::env(FLOW_ECO_ODB) 0
set_thread_count $num_threads
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
file delete -force $build_dir/reports/5_5_eco_hold_drc.rpt
detailed_route -output_drc $build_dir/reports/5_5_eco_hold_drc.rpt -droute_end_iter 20 -verbose 1
# The router writes one entry a violation that it could not clear; a clean route leaves the report empty.
set drc_report $build_dir/reports/5_5_eco_hold_drc.rpt
if {![file exists $drc_report]} {
  error "the ECO route wrote no violation report"
}
if {[file size $drc_report] > 0} {
  set count [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
  error "the ECO route left $count violations, see $drc_report"
}
puts "eco route: no violations left"
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $::env(FLOW_ECO_ROUTED)
