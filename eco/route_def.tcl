# Routing session of eco/route_nets.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The session starts from DEF and guides rather than a database, because a route started from a database with
# parked wiring crashed while it wrote its pin access points back (run record "ECO on the routed database", eco-9).
read_def $::env(ECO_ROUTE_DEF)
read_guides $::env(ECO_ROUTE_GUIDES)
set block [ord::get_db_block]
set_thread_count $num_threads
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set drc_report $::env(ECO_ROUTE_DRC)
file delete -force $drc_report
set start [clock seconds]
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
set seconds [expr {[clock seconds] - $start}]
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# The routed nets stay regular and every other net is made special, so that the splice copies only the routed nets.
set file [open $::env(ECO_ROUTE_NETS)]
set routed [split [string trim [read $file]] \n]
close $file
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $routed [$net getName]] < 0} {
    $net setSpecial
    incr kept
  }
}
write_db $::env(ECO_ROUTE_ROUTED)
if {$failed} {
  puts "eco route session: stopped after $seconds s: $message"
} else {
  puts "eco route session: $seconds s, $violations violations, [llength $routed] nets routed, $kept nets kept"
}
