# ECO on the routed and filled database: timing and slew repair on extracted parasitics, then placement of the
# new and resized cells only, and detailed routing of the nets whose pins changed or moved.
# With FLOW_ECO_DRY=1 it stops after the repairs and writes nothing, for a quick look at what it would change.
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/5_3_fill.odb
set_thread_count $num_threads
set block [ord::get_db_block]
set dry [expr {[info exists ::env(FLOW_ECO_DRY)] && $::env(FLOW_ECO_DRY)}]
set report [open $build_dir/reports/5_4_eco.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# Parasitics of the routed wires, for both corners. The SDC is read again afterwards, since its port delays
# count from the mean clock arrival at the registers, which the parasitics move.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco_before.spef
read_spef -corner slow $build_dir/5_4_eco_before.spef
read_spef -corner fast $build_dir/5_4_eco_before.spef
read_constraints $::env(FLOW_SDC)

proc slew_violators {} {
  return [sta::max_slew_violation_count]
}
proc timing_summary {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  note "$when: setup [format %.2f $setup] ps (TNS [format %.1f $tns]), hold [format %.2f $hold] ps,\
    [slew_violators] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}
timing_summary "before"
report_check_types -max_slew -violators

# what the database holds now: the master and place of each cell, and the pins of each signal net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

# repairs
remove_fillers
lassign [snapshot] cells_before nets_before
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
timing_summary "after repair, before placement"

# Cells that kept their master and place are locked, so that the legalizer moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# what changed
lassign [snapshot] cells_after nets_after
set added {}
set resized {}
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added [list $name [lindex $state 0]]
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend resized [list $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]]
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend moved [list $name]
  }
}
set removed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed [list $name [lindex $state 0]]
  }
}
# A net is rerouted when its pins changed, or when one of its cells is new, moved or resized to another drive.
# A swap between threshold flavours keeps the cell's layout above the implant, so its wires stay.
proc base_cell {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set touched_cells [dict create]
foreach entry [concat $added $moved] {
  dict set touched_cells [lindex $entry 0] 1
}
foreach entry $resized {
  lassign $entry name from to
  set state [dict get $cells_before $name]
  if {[base_cell $from] ne [base_cell $to] || [lrange $state 1 2] ne [lrange [dict get $cells_after $name] 1 2]} {
    dict set touched_cells $name 1
  }
}
set reroute [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $touched_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
set reroute [dict keys $reroute]
note "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed];\
  nets to reroute [llength $reroute]"
foreach {title list} [list added $added resized $resized moved $moved removed $removed] {
  foreach entry $list {
    note "  $title [join $entry { }]"
  }
}

if {$dry} {
  close $report
  exit
}

foreach name $reroute {
  set net [$block findNet $name]
  # hierarchical names hold slashes, so each name is looked up as it is
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_4_congestion.rpt
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
detailed_route -output_drc $build_dir/reports/5_4_route_drc.rpt -droute_end_iter 64 -verbose 1

# fill again
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
write_db $build_dir/5_4_eco.odb
close $report
