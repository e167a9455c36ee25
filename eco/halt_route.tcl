# Halt-on-error ECO stage: the spare-cell change and the route of the nets it touches, on release 1.3's database
source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set_thread_count $num_threads
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}

# change
# The global router follows each reconnection through the database's callbacks, so the change is made between
# the start and the end of an incremental route, which then routes the touched nets again.
global_route -start_incremental
source eco/halt_eco.tcl

# The old wires of every touched net go, since they still reach the pins that the change took away.
set route_nets [lsort -unique [concat $created_nets $touched_nets]]
foreach net $route_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/congestion.rpt

# detailed route
# The router walks the whole routed design and reroutes only what lacks a wire or breaks a rule. Its result is
# written even with violations left, so that the ECO's sign-off runs and names them.
# On a routed database the router can stop at a pin that it finds no access point for (DRT-1231), often on a net
# that the change did not touch. That net's wire goes too, and the route starts again, up to five times. The
# router's message reaches only the log, so the pin is read from there.
set drc_report $::env(ECO_REPORT_DIR)/route_drc.rpt
set start [clock seconds]
set released {}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set log [open $::env(ECO_LOG)]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  set pin_name [lindex $pins end]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    puts "eco route: detailed route stopped ($message), and no wire to release for '$pin_name'"
    break
  }
  set net [$iterm getNet]
  puts "eco route: attempt $attempt stopped at $pin_name, releasing [$net getName]"
  lappend released [$net getName]
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental
}
set seconds [expr {[clock seconds] - $start}]
write_db $::env(ECO_ROUTED_ODB)

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# Every net with two or more pins must have a wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set summary [open $::env(ECO_REPORT_DIR)/route.txt w]
puts $summary "nets routed again: [llength $route_nets], and [llength $released] released for the router: $released"
puts $summary "detailed route: $seconds s, $violations violations"
puts $summary "nets without wire: [llength $unrouted] [lrange $unrouted 0 9]"
close $summary
puts "eco route: [llength $route_nets] nets, $seconds s, $violations violations, [llength $unrouted] nets without wire"
if {[llength $unrouted] > 0} {
  error "eco route: [llength $unrouted] nets have no wire"
}
