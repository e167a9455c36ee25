# ECO hold stage, routing session: a detailed route of the nets that have no wire, with every other net parked as
# special wiring (flow/eco_park.py). The session starts from the parked DEF and its guides, not from a database:
# started from the database, the router routed eco-9 to no violations and then crashed while it wrote its pin
# access points back (run record "ECO on the routed database"). It writes a scratch database whose regular wiring
# flow/eco_park.py splices into the placed one.
# Called by flow/eco_hold.tcl with FLOW_ECO_DEF, FLOW_ECO_GUIDES and FLOW_ECO_ROUTED set.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_ECO_DEF)
read_guides $::env(FLOW_ECO_GUIDES)
set_thread_count $num_threads
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set drc_report $build_dir/reports/5_5_eco_hold_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
# The router writes one entry a violation that it could not clear; a clean route leaves the report empty.
if {![file exists $drc_report]} {
  error "the ECO route wrote no violation report"
}
if {[file size $drc_report] > 0} {
  set count [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
  error "the ECO route left $count violations, see $drc_report"
}
puts "eco route: no violations left"
write_db $::env(FLOW_ECO_ROUTED)
