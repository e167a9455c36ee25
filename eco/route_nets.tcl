# Detailed route of the nets that a metal-only change touched, on the changed routed database
source flow/settings.tcl
read_db $::env(ECO_CHANGED_ODB)
set block [ord::get_db_block]
set work $::env(ECO_WORK)
file mkdir $work

# The grow distance and the reach are in database units (nm in this kit). The reach lies past the spacing rules
# of M2 to M7 in the kit's LEF (end-to-end 31 to 40 nm, end-of-line keep-out up to 48 nm, corner 20 to 40 nm,
# spacing 18 to 32 nm).
set grow 500
set reach 60

proc run {log args} {
  if {[catch {exec {*}$args > $log 2>@1} message]} {
    error "eco route: session failed, see $log: $message"
  }
}

# nets to route, without their old wires
set file [open $::env(ECO_NETS)]
set names [lsort -unique [lsearch -all -inline -not -exact [split [read $file] \n] {}]]
close $file
set route_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: $name is not in $::env(ECO_CHANGED_ODB)"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend route_nets $net
}

# rounds: park, route from DEF, splice, check the reach
# Given a routed database as it stands, the detailed router rips up and reroutes every net in its first passes,
# which costs as much as routing the block again. FIXED wiring is kept and checked against by every rule but still
# costs a full pass, and parked special wiring costs nothing but is checked for plain spacing only. So each round
# keeps the nets near the guides FIXED, parks the rest, and keeps as FIXED in the next round any parked net that a
# new shape comes within reach of.
set start [clock seconds]
set released {}
set extra {}
set max_rounds 3
set attempts 0
set round 1
while {$round <= $max_rounds} {
  set input $work/route_input.odb
  write_db $input
  set file [open $work/route_nets.txt w]
  foreach net $route_nets {
    puts $file [$net getName]
  }
  close $file
  set file [open $work/route_extra.txt w]
  puts $file [join $extra \n]
  close $file
  run $work/round${round}_park.log openroad -python -exit eco/park_nets.py $input $work/route_nets.txt $grow \
    $work/route_extra.txt $work/route_parked.def $work/route.guide $work/route_kept.txt
  puts [exec grep "eco park:" $work/round${round}_park.log]

  # The kept nets' ROUTED wiring in the NETS section becomes FIXED. Placement blockages are left out, because the
  # DEF reader refuses one that is both soft and partial, and routing reads none.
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
  run $log openroad -no_init -no_splash -threads $num_threads -exit eco/route_def.tcl
  set route_line [exec grep "eco route session:" $log]
  puts $route_line

  # The router stops at a pin that it finds no access point for (DRT-1231), also on a net that the change left
  # alone. That net then loses its wire, keeps its guides and is routed too, up to five sessions in all.
  if {[string match "*stopped*" $route_line]} {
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

  run $work/round${round}_splice.log openroad -python -exit flow/eco_park.py splice $input \
    $work/route_routed.odb $work/route_spliced.odb
  puts [exec grep "eco splice:" $work/round${round}_splice.log]
  run $work/round${round}_reach.log openroad -python -exit eco/reach_check.py $::env(ECO_BASE_ODB) \
    $work/route_spliced.odb $work/route_nets.txt $work/route_kept.txt $reach $work/round${round}_reach.txt
  puts [exec grep "eco reach:" $work/round${round}_reach.log]
  set file [open $work/round${round}_reach.txt]
  set neighbours [split [string trim [read $file]] \n]
  close $file
  set last_round $round
  if {[llength $neighbours] == 0} {
    break
  }
  set extra [lsort -unique [concat $extra $neighbours]]
  incr round
}
set seconds [expr {[clock seconds] - $start}]
if {![info exists last_round]} {
  error "eco route: no round was routed to the end"
}

# The database and the violation count are written whatever the router left, so that sign-off runs and names it.
file copy -force $work/route_spliced.odb $::env(ECO_ROUTED_ODB)
set violations 0
if {[file exists $work/route_drc.rpt]} {
  set file [open $work/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# summary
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
