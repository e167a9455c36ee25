# ECO on the routed and filled database, judged on extracted parasitics. Every change is a swap between threshold
# flavours of the same cell, whose layout differs only in the implant, so no wire and no logic cell moves; the
# fillers are placed again around the swapped cells.
# Detailed routing of new cells on the routed database does not serve at this size: its first pass took over
# 40 GB and reported a million violations before it was stopped (run record "ECO on the routed database").
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/5_3_fill.odb
set_thread_count $num_threads
set block [ord::get_db_block]
set report [open $build_dir/reports/5_4_eco.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# The first session extracts the routed wires and chooses the setup swaps (flow/eco_swaps.tcl); this one reads
# its parasitics for both corners and applies its swaps. The SDC is read again after the parasitics, since its port
# delays count from the mean clock arrival at the registers, which the parasitics move.
set ::env(FLOW_ECO_ODB) $build_dir/5_3_fill.odb
set ::env(FLOW_ECO_SPEF) $build_dir/5_4_eco_before.spef
set ::env(FLOW_ECO_SWAPS) $build_dir/reports/5_4_eco_swaps.txt
exec openroad -no_init -no_splash -threads $num_threads -exit flow/eco_swaps.tcl > $build_dir/logs/5_4_eco_swaps.log 2>@1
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
source flow/port_skew.tcl
report_port_registers core_clk "extraction"
report_port_registers fabric_clk "extraction"
report_check_types -max_slew -violators

# The fillers match the threshold implant of their neighbours, so they are placed again after the swaps.
remove_fillers
# The global router follows every swap through the database's callbacks and crashes unless it has been started.
# It is never ended, since no wire is to change.
global_route -start_incremental

# SLVT share, against the limit of a quarter of the cells
set slvt_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr cell_count
    if {[string match $slvt_pattern $master]} {
      incr slvt_count
    }
  }
}
note "SLVT share before: $slvt_count of $cell_count standard cells"

# the master and flavour of each cell before the repairs
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc base_cell {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

# setup: the first session's swaps, each between flavours of one cell
set swap_file [open $::env(FLOW_ECO_SWAPS)]
foreach entry [split [string trim [read $swap_file]] \n] {
  if {$entry eq ""} {
    continue
  }
  lassign $entry name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [base_cell $from] ne [base_cell $to]} {
    error "setup swap $entry does not apply to the routed database"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
}
close $swap_file
timing_summary "after setup swaps"

# slew: the driver of each pin over its limit takes the SLVT flavour of its cell
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach pin_name [slew_pins] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [[$inst getMaster] getName]
      set twin [[ord::get_db] findMaster "[base_cell $master]_ASAP7_75t_SL"]
      if {$twin ne "NULL" && $master ne [$twin getName]} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  note "slew round $round: $swapped drivers swapped to SLVT"
  if {$swapped == 0} {
    break
  }
}
timing_summary "after slew swaps"

# what changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    error "the ECO added $name ($master), which would need placement and routing"
  }
  set before [dict get $masters_before $name]
  if {$before ne $master} {
    if {[base_cell $before] ne [base_cell $master]} {
      error "the ECO resized $name from $before to $master, which would need routing"
    }
    note "  swapped $name $before -> $master"
    incr changed
  }
}
if {[dict size $masters_before] != [llength [$block getInsts]]} {
  error "the ECO removed cells"
}
note "cells swapped: $changed"
report_check_types -max_slew -violators
report_checks -path_delay min -corner slow -format full_clock_expanded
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
