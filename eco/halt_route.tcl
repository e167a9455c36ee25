# Halt-on-error ECO stage: the spare-cell change and the route of the nets it touches, on release 1.3's database
#
# A detailed route of the routed database as it stands rips up and reroutes every net in the router's first passes
# (1 h 55 min and 37 GB on release 1.3's database). Nets given to the router as FIXED wiring are kept and checked
# against by every rule, but still cost a full pass each (27 min). Nets parked as special wiring cost nothing, but
# the router checks new wires against them for plain spacing only, which left corner and end-of-line violations in
# run clean-8 (run record "ECO on the routed database"). So the stage routes in rounds:
#   1. the change is made inside an incremental global route, which gives the touched nets their guides, and the
#      old wires of every touched net are removed;
#   2. each round keeps the nets near the change as FIXED wiring, parks every other net (eco/halt_park.py), routes
#      the touched nets from DEF in a session of its own (eco/halt_route_def.tcl) and splices their wiring into the
#      database (flow/eco_park.py);
#   3. any parked net that a new shape comes within reach of is kept as FIXED wiring in the next round
#      (eco/halt_neighbours.py). The rounds end when no parked net is within reach, or after the last round.
# The router can stop at a pin that it finds no access point for (DRT-1231), on a net that the change did not
# touch. That net then loses its wire too and keeps its global-route guides, and the round starts again, up to five
# sessions in all. The stage writes its database and the router's violation count whatever the router leaves, and
# fails only on a crash or a net without wire, so that the ECO's sign-off runs and names what is left.
source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set_thread_count $num_threads
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set work $::env(ECO_REPORT_DIR)
# The routing session keeps as FIXED regular wiring every net with a shape within $grow of a guide of a net to
# route, and parks the rest. A new shape's reach is $reach: past the spacing rules of the kit's layers M2 to M7
# (end-to-end 31 to 40 nm, end-of-line keep-out up to 48 nm, corner 20 to 40 nm, spacing 18 to 32 nm). Both are
# in database units.
set grow 500
set reach 60

proc run {log args} {
  if {[catch {exec {*}$args > $log 2>@1} message]} {
    error "eco route: session failed, see $log: $message"
  }
}

# change
# The global router follows each reconnection through the database's callbacks, so the change is made between
# the start and the end of an incremental route, which gives the touched nets their guides.
global_route -start_incremental
source eco/halt_eco.tcl
set route_nets [lsort -unique [concat $created_nets $touched_nets]]
foreach net $route_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# rounds: route from DEF, splice, and check what the new wiring comes near
set start [clock seconds]
set released {}
set extra {}
set max_rounds 3
set attempts 0
set round 1
while {$round <= $max_rounds} {
  set input $work/route_input.odb
  write_db $input
  set names [open $work/route_nets.txt w]
  foreach net $route_nets {
    puts $names [$net getName]
  }
  close $names
  set file [open $work/route_extra.txt w]
  puts $file [join $extra \n]
  close $file
  run $work/round${round}_park.log openroad -python -exit eco/halt_park.py $input $work/route_nets.txt $grow \
    $work/route_extra.txt $work/route_parked.def $work/route.guide $work/route_kept.txt
  puts [exec grep "eco park:" $work/round${round}_park.log]
  # In the NETS section (not SPECIALNETS), the kept nets' ROUTED wiring becomes FIXED. The placement blockages
  # stay out, since the DEF reader refuses one that is both soft and partial, and routing reads none.
  exec awk {/^BLOCKAGES /{b=1} b{if (/^END BLOCKAGES/) b=0; next} /^NETS /{n=1} /^END NETS/{n=0}
    {if (n) sub(/\+ ROUTED/, "+ FIXED"); print}} $work/route_parked.def > $work/route_fixed.def
  file delete $work/route_parked.def

  set ::env(ECO_ROUTE_DEF) $work/route_fixed.def
  set ::env(ECO_ROUTE_GUIDES) $work/route.guide
  set ::env(ECO_ROUTE_NETS) $work/route_nets.txt
  set ::env(ECO_ROUTE_ROUTED) $work/route_routed.odb
  set ::env(ECO_ROUTE_DRC) $work/route_drc.rpt
  incr attempts
  set log $work/round${round}_route${attempts}.log
  run $log openroad -no_init -no_splash -threads $num_threads -exit eco/halt_route_def.tcl
  set route_line [exec grep "eco route session:" $log]
  puts $route_line
  if {[string match "*stopped*" $route_line]} {
    # a pin without access point: its net is routed again from its guides of the release's global route
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    set iterm [$block findITerm [lindex $pins end]]
    if {$attempts >= 5 || $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" ||
        [llength [[$iterm getNet] getGuides]] == 0} {
      puts "eco route: the router stopped, and no net is released for '[lindex $pins end]'"
      break
    }
    set net [$iterm getNet]
    puts "eco route: the router stopped at [lindex $pins end], releasing [$net getName]"
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
    lappend route_nets $net
    continue
  }

  # splice: the routing session wrote the nets it routed as regular nets and the rest as special, so the splice
  # copies only the routed nets' wiring into the database and checks that every connected net has a wire
  run $work/round${round}_splice.log openroad -python -exit flow/eco_park.py splice $input \
    $work/route_routed.odb $work/route_spliced.odb
  puts [exec grep "eco splice:" $work/round${round}_splice.log]
  run $work/round${round}_neighbours.log openroad -python -exit eco/halt_neighbours.py $::env(ECO_BASE_ODB) \
    $work/route_spliced.odb $work/route_nets.txt $work/route_kept.txt $reach $work/round${round}_neighbours.txt
  puts [exec grep "eco neighbours:" $work/round${round}_neighbours.log]
  set file [open $work/round${round}_neighbours.txt]
  set neighbours [split [string trim [read $file]] \n]
  close $file
  set last_round $round
  if {[llength $neighbours] == 0} {
    break
  }
  # the next round keeps these nets as FIXED wiring too
  set extra [lsort -unique [concat $extra $neighbours]]
  incr round
}
set seconds [expr {[clock seconds] - $start}]
if {![info exists last_round]} {
  error "eco route: no round was routed to the end"
}
file copy -force $work/route_spliced.odb $::env(ECO_ROUTED_ODB)

set violations 0
if {[file exists $work/route_drc.rpt]} {
  set file [open $work/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set summary [open $work/route.txt w]
puts $summary "nets routed again: [llength $route_nets], [llength $released] of them released for the router:\
  $released"
puts $summary "rounds: $last_round of $max_rounds, routing sessions: $attempts; parked nets within reach of new\
  shapes after the last round: [llength $neighbours]"
puts $summary "detailed route: $seconds s in all, $violations violations in the last session"
puts $summary "last session: $route_line"
close $summary
puts "eco route: [llength $route_nets] nets, $seconds s, $last_round rounds, $attempts sessions, $violations\
  violations, [llength $neighbours] parked nets within reach of new shapes"
