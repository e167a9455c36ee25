# ECO hold stage on the routed, filled and swapped database: hold buffers where the extracted design misses hold,
# and a detailed route of their nets alone.
#
# A detailed route of the whole routed design costs a full first pass (eco-5 and eco-6 in the run record "ECO on the
# routed database": 36 GB, and the router stopped on a pin that no ECO cell touched). Here every other routed net is
# parked as special wiring first (flow/eco_park.py), so the router keeps it as fixed and routes only the ECO's nets,
# in a session of its own that starts from DEF (flow/eco_route.tcl); their wiring is then spliced into the placed
# database. With no hold miss the stage writes the database unchanged.
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/5_4_eco.odb
set_thread_count $num_threads
set block [ord::get_db_block]
set report [open $build_dir/reports/5_5_eco_hold.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}
proc run {log args} {
  note "session: $args"
  exec {*}$args > $log 2>@1
}

# parasitics, from a session of their own
set ::env(FLOW_ECO_ODB) $build_dir/5_4_eco.odb
set ::env(FLOW_ECO_SPEF) $build_dir/5_5_eco_hold_before.spef
run $build_dir/logs/5_5_eco_extract.log openroad -no_init -no_splash -threads $num_threads -exit flow/eco_extract.tcl
read_spef -corner slow $::env(FLOW_ECO_SPEF)
read_spef -corner fast $::env(FLOW_ECO_SPEF)
read_constraints $::env(FLOW_SDC)

# Hold is judged with the test inputs free, as in the repairs before routing, so shift paths count too.
proc hold_summary {when} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set func_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  note "$when: hold [format %.2f $hold] ps (test inputs free), setup [format %.2f $func_setup] ps (func)"
  return $hold
}
set hold [hold_summary "before"]
if {$hold >= 0} {
  note "no hold miss: database unchanged"
  close $report
  write_db $build_dir/5_5_eco_hold.odb
  exit
}

# repair and placement of the new buffers, every other cell locked
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
remove_fillers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $slvt_pattern
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend new_cells $inst
  }
}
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

# The nets of the new cells lose their wires and get new guides.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note "hold buffers added: [llength $new_cells]; nets to route: [dict size $touched]"
foreach inst $new_cells {
  note "  [$inst getName] [[$inst getMaster] getName]"
}
write_db $build_dir/5_5_eco_placed.odb
set cell_list [open $build_dir/reports/5_5_eco_new_cells.txt w]
foreach inst $new_cells {
  puts $cell_list [$inst getName]
}
close $cell_list

# park, route from the parked DEF, splice the routed nets into the placed database, fill
run $build_dir/logs/5_5_eco_park.log openroad -python -exit flow/eco_park.py park $build_dir/5_5_eco_placed.odb \
  $build_dir/5_5_eco_parked.def $build_dir/5_5_eco_parked.guide $build_dir/reports/5_5_eco_new_cells.txt
note [exec grep "eco park:" $build_dir/logs/5_5_eco_park.log]
set ::env(FLOW_ECO_DEF) $build_dir/5_5_eco_parked.def
set ::env(FLOW_ECO_GUIDES) $build_dir/5_5_eco_parked.guide
set ::env(FLOW_ECO_ROUTED) $build_dir/5_5_eco_routed.odb
run $build_dir/logs/5_5_eco_route.log openroad -no_init -no_splash -threads $num_threads -exit flow/eco_route.tcl
note [exec grep "eco route:" $build_dir/logs/5_5_eco_route.log]
run $build_dir/logs/5_5_eco_splice.log openroad -python -exit flow/eco_park.py splice $build_dir/5_5_eco_placed.odb \
  $build_dir/5_5_eco_routed.odb $build_dir/5_5_eco_spliced.odb
note [exec grep "eco splice:" $build_dir/logs/5_5_eco_splice.log]
set ::env(FLOW_ECO_ODB) $build_dir/5_5_eco_spliced.odb
set ::env(FLOW_ECO_FILLED) $build_dir/5_5_eco_hold_candidate.odb
run $build_dir/logs/5_5_eco_fill.log openroad -no_init -no_splash -threads $num_threads -exit flow/eco_fill.tcl

# the result, judged on its own extraction
set ::env(FLOW_ECO_ODB) $build_dir/5_5_eco_hold_candidate.odb
set ::env(FLOW_ECO_SPEF) $build_dir/5_5_eco_hold_after.spef
set ::env(FLOW_ECO_REPORT) 1
run $build_dir/logs/5_5_eco_extract_after.log openroad -no_init -no_splash -threads $num_threads -exit \
  flow/eco_extract.tcl
note [exec grep "^after:" $build_dir/logs/5_5_eco_extract_after.log]
close $report
file copy -force $build_dir/5_5_eco_hold_candidate.odb $build_dir/5_5_eco_hold.odb
