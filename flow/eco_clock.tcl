# Clock ECO stage on the routed, filled and swapped database: routed clock slew at the register clock pins.
#
# No earlier stage sees routed clock slew. The tree stage estimates it from placement, and in run rel20-b one leaf
# of a gated clock read under 60 ps there but 87.8 ps at TT once routed: its buffer stood about 28 um from its 13
# flops, and the detailed router took much of that leaf on M2 and M3. This stage measures the slew at TT on the
# routed database's own extraction (flow/eco_clock_slew.tcl). For each clock net over the aim it puts a new buffer
# of the net's driver's master at the middle of the net's register clock pins, moves those pins onto the new
# buffer's output and leaves the old net to drive the new buffer and any load cells of the tree. Moving the old
# buffer instead would clock its flops about 27 ps earlier at FF, and with the sharper edge their clock-to-output
# falls too; in run rel20-b that would have taken a scan link out of the leaf (27.2 ps of hold at FF) below zero.
# The new level keeps the flops' clock arrival within a few picoseconds.
#
# Every other cell is locked while the new buffers are placed. The touched nets are routed by eco/route_nets.tcl,
# which keeps the wiring of every other net, and the result is judged on its own extraction. With no net over the
# aim the stage writes the database unchanged.
source flow/settings.tcl
set report [open $build_dir/reports/5_4_eco_clock.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}
proc run {log args} {
  note "session: [lrange $args 0 end]"
  if {[catch {exec {*}$args > $log 2>@1} message]} {
    error "eco clock: session failed, see $log: $message"
  }
}
set input $build_dir/5_4_eco.odb

# parasitics and routed clock slew of the input
set ::env(FLOW_ECO_ODB) $input
set ::env(FLOW_ECO_SPEF) $build_dir/5_4_eco_clock_before.spef
set ::env(FLOW_ECO_REPORT) 1
run $build_dir/logs/5_4_eco_clock_extract.log openroad -no_init -no_splash -threads $num_threads -exit \
  flow/eco_extract.tcl
note "before: [regsub {^after: } [exec grep {^after:} $build_dir/logs/5_4_eco_clock_extract.log] {}]"
set ::env(FLOW_ECO_SLEW) $build_dir/reports/5_4_eco_clock_slew_before.txt
run $build_dir/logs/5_4_eco_clock_slew.log openroad -no_init -no_splash -exit flow/eco_clock_slew.tcl
note "before: [exec grep {^eco clock slew:} $build_dir/logs/5_4_eco_clock_slew.log]"
set file [open $::env(FLOW_ECO_SLEW)]
set misses [lsearch -all -inline -not -exact [split [read $file] \n] {}]
close $file
if {[llength $misses] == 0} {
  note "no clock net over the aim: database unchanged"
  close $report
  file copy -force $input $build_dir/5_4_eco_clock.odb
  exit
}

# the change, inside an incremental global route, which gives the touched nets their guides
load_stage $input 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $num_threads
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
remove_fillers
global_route -start_incremental
set new_cells {}
set route_nets {}
set index 0
foreach miss $misses {
  lassign $miss net_name driver_name worst sinks
  set net [$block findNet $net_name]
  set driver [$block findInst $driver_name]
  if {$net eq "NULL" || $driver eq "NULL"} {
    error "eco clock: $net_name or $driver_name is not in $input"
  }
  set master [$driver getMaster]
  set sum_x 0
  set sum_y 0
  set iterms {}
  foreach sink $sinks {
    lassign $sink inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend iterms $iterm
  }
  set x [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
  set buffer_name "eco_clkbuf_$index"
  set new_net_name "eco_clknet_$index"
  incr index
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set new_net [odb::dbNet_create $block $new_net_name]
  $new_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $net
      } else {
        [$buffer findITerm [$mterm getName]] connect $new_net
      }
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend new_cells $buffer
  lappend route_nets $net $new_net
  note [format "%s: worst %s ps; %s (%s) now drives %d register clock pins from %.3f %.3f, %s keeps %d pins" \
    $net_name $worst $buffer_name [$master getName] [llength $iterms] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $driver_name [llength [$net getITerms]]]
}

# placement of the new buffers, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach buffer $new_cells {
  set location [$buffer getLocation]
  note [format "  %s placed at %.3f %.3f" [$buffer getName] [expr {double([lindex $location 0]) / $dbu}] \
    [expr {double([lindex $location 1]) / $dbu}]]
}
global_connect
foreach net $route_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $build_dir/5_4_eco_clock_changed.odb
set file [open $build_dir/reports/5_4_eco_clock_nets.txt w]
foreach net $route_nets {
  puts $file [$net getName]
}
close $file

# route of the touched nets, every other net's wiring kept
set ::env(ECO_BASE_ODB) $input
set ::env(ECO_CHANGED_ODB) $build_dir/5_4_eco_clock_changed.odb
set ::env(ECO_NETS) $build_dir/reports/5_4_eco_clock_nets.txt
set ::env(ECO_WORK) $build_dir/eco_clock
set ::env(ECO_ROUTED_ODB) $build_dir/5_4_eco_clock_routed.odb
file delete -force $build_dir/eco_clock
run $build_dir/logs/5_4_eco_clock_route.log openroad -no_init -no_splash -threads $num_threads -exit \
  eco/route_nets.tcl
note [exec grep "^eco route:" $build_dir/logs/5_4_eco_clock_route.log]
note [exec cat $build_dir/eco_clock/route.txt]

# fillers again, then the result on its own extraction
set ::env(FLOW_ECO_ODB) $build_dir/5_4_eco_clock_routed.odb
set ::env(FLOW_ECO_FILLED) $build_dir/5_4_eco_clock_candidate.odb
run $build_dir/logs/5_4_eco_clock_fill.log openroad -no_init -no_splash -threads $num_threads -exit \
  flow/eco_fill.tcl
set ::env(FLOW_ECO_ODB) $build_dir/5_4_eco_clock_candidate.odb
set ::env(FLOW_ECO_SPEF) $build_dir/5_4_eco_clock_after.spef
run $build_dir/logs/5_4_eco_clock_extract_after.log openroad -no_init -no_splash -threads $num_threads -exit \
  flow/eco_extract.tcl
note [exec grep {^after:} $build_dir/logs/5_4_eco_clock_extract_after.log]
set ::env(FLOW_ECO_SLEW) $build_dir/reports/5_4_eco_clock_slew_after.txt
run $build_dir/logs/5_4_eco_clock_slew_after.log openroad -no_init -no_splash -exit flow/eco_clock_slew.tcl
note "after: [exec grep {^eco clock slew:} $build_dir/logs/5_4_eco_clock_slew_after.log]"
close $report
file copy -force $build_dir/5_4_eco_clock_candidate.odb $build_dir/5_4_eco_clock.odb
