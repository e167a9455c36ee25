# ECO hold stage on the routed, filled and swapped database after the clock ECO, judged on its own extraction.
# Hold misses are first repaired by threshold swaps to slower flavours, which keep every wire. Only with
# FLOW_ECO_HOLD_BUFFERS set, and where the swaps do not reach, it adds hold buffers and routes their nets alone.
#
# A detailed route of the whole routed design costs a full first pass (eco-5 and eco-6 in the run record "ECO on the
# routed database": 36 GB, and the router stopped on a pin that no ECO cell touched). For the buffers, every other
# routed net is parked as special wiring first (flow/eco_park.py), so the router keeps it as fixed and routes only
# the ECO's nets, in a session of its own that starts from DEF (flow/eco_route.tcl); their wiring is then spliced
# into the placed database. That route left spacing violations against the parked nets in run clean-8, so it is
# not used by default. With no hold miss the stage writes the database unchanged.
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/5_4_eco_clock.odb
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
set ::env(FLOW_ECO_ODB) $build_dir/5_4_eco_clock.odb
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

# Hold by threshold swaps first. A cell on a missing path takes the next slower flavour of the same cell (SLVT to
# LVT, LVT to RVT), whose layout differs only in the implant, so no wire moves and the extraction stays valid; the
# fillers are placed again around the swapped cells. The capturing flop is left alone, since its hold time and
# clock pin would change. A swap stands only if the endpoint gains, the worst hold does not fall, the worst func
# setup stays at or above the smaller of its value before and the setup margin, and every path through the cell
# keeps that margin in func and shift.
set swap_hold_target 1.0
set swap_setup_margin 5.0
proc base_cell {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_$next"]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
proc free_hold {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return $hold
}
proc func_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
# worst setup of the paths through the cell's outputs, in func (test inputs at 0) and shift (at 1)
proc setup_through {inst} {
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 1e30
  foreach value {1 0} {
    set_case_analysis $value [get_ports {scan_en scan_mode}]
    foreach path_end [find_timing_paths -path_delay max -through $outputs] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}
proc endpoint_hold {pin} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set slack [get_property [find_timing_paths -path_delay min -to $pin] slack]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return $slack
}
# fillers again around the swapped cells, and the stage's database
proc write_swapped {} {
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
  close $::report
  write_db $::build_dir/5_5_eco_hold.odb
  exit
}
remove_fillers
# The global router follows every swap through the database's callbacks and crashes unless it has been started.
global_route -start_incremental
set setup_floor [expr {min([func_setup], $swap_setup_margin)}]
set hold_swaps {}
for {set round 1} {$round <= 10} {incr round} {
  # Path ends do not outlive a change of the timing, so their endpoint pins and cells are read out at once.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $swap_hold_target] {
    set endpoint [get_property $path_end endpoint]
    set capture [$endpoint instance]
    set cells {}
    # A path from an input port starts at the port, which has no cell to swap.
    foreach point [get_property $path_end points] {
      if {[sta::Pin_is_top_level_port [get_property $point pin]]} {
        continue
      }
      set cell [[get_property $point pin] instance]
      if {$cell ne $capture && [lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    lappend misses [list $endpoint $cells]
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set swapped 0
  foreach miss $misses {
    lassign $miss endpoint cells
    foreach cell $cells {
      set slack [endpoint_hold $endpoint]
      if {$slack >= $swap_hold_target} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      set twin [slower_master [$master getName]]
      if {$twin eq ""} {
        continue
      }
      set hold_before [free_hold]
      $inst swapMaster $twin
      if {[endpoint_hold $endpoint] > $slack && [free_hold] >= $hold_before && [func_setup] >= $setup_floor
          && [setup_through $inst] >= $swap_setup_margin} {
        lappend hold_swaps [list [$inst getName] [$master getName] [$twin getName]]
        incr swapped
      } else {
        $inst swapMaster $master
      }
    }
  }
  note "hold swap round $round: [llength $misses] endpoints under [format %.1f $swap_hold_target] ps,\
    $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}
foreach swap $hold_swaps {
  note "  swapped [join $swap { }]"
}
set hold [hold_summary "after [llength $hold_swaps] hold swaps"]
if {$hold >= 0 && ![info exists ::env(FLOW_ECO_HOLD_BUFFERS)]} {
  write_swapped
}

# Hold buffers, where the swaps do not reach, and only with FLOW_ECO_HOLD_BUFFERS set. Their route with every
# other net parked (below) reached zero violations in the router, but in run clean-8 sign-off found 353 spacing
# violations between the rerouted nets and the parked ones, which the router had not checked (run record "ECO on
# the routed database"). Without the setting, a miss that the swaps leave goes to sign-off as it is.
if {![info exists ::env(FLOW_ECO_HOLD_BUFFERS)]} {
  note "hold still misses after the swaps; hold buffers are not inserted without FLOW_ECO_HOLD_BUFFERS"
  write_swapped
}

# repair and placement of the new buffers, every other cell locked
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $slvt_pattern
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
