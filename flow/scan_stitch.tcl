# Scan chains stitched after the clock tree, 16 on the core clock and one on the fabric clock
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build_dir/4_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $num_threads
source $platform_dir/setRC.tcl
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# scan flops by clock
# Every scan flop must belong to exactly one clock. The synchronizers' first stages stayed plain flops in the swap,
# so they are never on a chain.
array unset domain
foreach clock {core_clk fabric_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match $scan_master_pattern [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    if {[info exists domain($inst)]} {
      error "[$inst getName] is clocked by both clocks"
    }
    set domain($inst) $clock
  }
}
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_master_pattern [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  if {![info exists domain($inst)]} {
    error "scan flop [$inst getName] has no clock"
  }
  lappend [expr {$domain($inst) eq "core_clk" ? "core_flops" : "fabric_flops"}] $inst
}
puts "scan: [llength $core_flops] core flops, [llength $fabric_flops] fabric flops"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Split a list of flops into equal parts along x or y.
proc split_by {flops axis parts} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [center $inst] $axis] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set result {}
  set count [llength $keyed]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set group {}
    foreach entry [lrange $keyed $first $last] {
      lappend group [lindex $entry 1]
    }
    lappend result $group
  }
  return $result
}

# clock arrival by flop, slow corner
set arrival [dict create]
foreach inst [concat $core_flops $fabric_flops] {
  dict set arrival $inst [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Order one region's flops for shifting. The flops of each leaf net form a cluster, and the clusters follow one
# another in falling order of clock arrival, so each SI is clocked no later than the flop that feeds it, within
# arrival_window. Among the clusters inside the window the nearest comes next, and inside a cluster each flop is
# followed by its nearest neighbour.
set arrival_window 10.0
proc arrival_order {flops start} {
  global arrival arrival_window
  array unset members
  foreach inst $flops {
    lappend members([[$inst findITerm CLK] getNet]) $inst
  }
  set clusters {}
  foreach net [array names members] {
    set total 0.0
    foreach inst $members($net) {
      set total [expr {$total + [dict get $arrival $inst]}]
    }
    lappend clusters [list [expr {$total / [llength $members($net)]}] $members($net)]
  }
  set clusters [lsort -real -decreasing -index 0 $clusters]

  set order {}
  set here $start
  while {[llength $clusters] > 0} {
    set latest [lindex $clusters 0 0]
    set choice 0
    set choice_distance ""
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      if {[lindex $clusters $index 0] < $latest - $arrival_window} {
        break
      }
      foreach inst [lindex $clusters $index 1] {
        set gap [distance $here [center $inst]]
        if {$choice_distance eq "" || $gap < $choice_distance} {
          set choice $index
          set choice_distance $gap
        }
      }
    }
    set left [lindex $clusters $choice 1]
    set clusters [lreplace $clusters $choice $choice]
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        set gap [distance $here [center [lindex $left $index]]]
        if {$nearest_distance eq "" || $gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order $inst
      set here [center $inst]
    }
  }
  return $order
}

# chains
# The core flops are cut into four columns of equal count, and each column into four regions of equal count,
# so every core chain has the same length within one flop and stays inside one region of about 65 x 50 um.
# Each chain starts at the corner of its region nearest the scan ports.
proc region_start {flops} {
  set start ""
  foreach inst $flops {
    set point [center $inst]
    if {$start eq "" || [lindex $point 0] + [lindex $point 1] < [lindex $start 0] + [lindex $start 1]} {
      set start $point
    }
  }
  return $start
}
# chain ends
# The first flop of a chain takes scan_in and the last drives scan_out, so both are port registers, which sign-off
# holds near the mean clock arrival. In falling order of arrival they would be the latest and the earliest of their
# region (speed-2: 62 ps early at global route). So the two flops nearest the mean arrival of the chain's clock
# begin and end the chain, and the hold repair takes care of the two links beside them.
proc mean_arrival {flops} {
  set total 0.0
  foreach inst $flops {
    set total [expr {$total + [dict get $::arrival $inst]}]
  }
  return [expr {$total / [llength $flops]}]
}
proc ends_at_mean {order mean} {
  set ranked {}
  foreach inst $order {
    lappend ranked [list [expr {abs([dict get $::arrival $inst] - $mean)}] $inst]
  }
  set ranked [lsort -real -index 0 $ranked]
  set first [lindex $ranked 0 1]
  set last [lindex $ranked 1 1]
  set middle {}
  foreach inst $order {
    if {$inst ne $first && $inst ne $last} {
      lappend middle $inst
    }
  }
  return [concat [list $first] $middle [list $last]]
}
set core_mean [mean_arrival $core_flops]
set fabric_mean [mean_arrival $fabric_flops]
set chain_flops {}
foreach column [split_by $core_flops 0 4] {
  foreach region [split_by $column 1 4] {
    lappend chain_flops [ends_at_mean [arrival_order $region [region_start $region]] $core_mean]
  }
}
lappend chain_flops [ends_at_mean [arrival_order $fabric_flops [region_start $fabric_flops]] $fabric_mean]
set chain_clocks [concat [lrepeat 16 core_clk] fabric_clk]

# stitching
# The scan outputs were tied low in the netlist, so each port gets a net of its own from the last flop. Each port
# gets a buffer beside its pin, as the functional ports have from placement. Until now each SI read its own
# flop's QN.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {port name} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set chain_report [open $build_dir/reports/scan_chains.txt w]
set backward 0
for {set chain 0} {$chain < [llength $chain_flops]} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [port_buffer $input_port scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous

  set flops [lindex $chain_flops $chain]
  set previous_arrival ""
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set flop_arrival [dict get $arrival $inst]
    if {$previous_arrival ne "" && $flop_arrival > $previous_arrival + $arrival_window} {
      incr backward
    }
    set previous_arrival $flop_arrival
  }

  set output_buffer [port_buffer $output_port scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous
  $output_port disconnect
  set output_net [odb::dbNet_create $block scan_out_net_$chain]
  $output_port connect $output_net
  [$output_buffer findITerm Y] connect $output_net

  set first [dict get $arrival [lindex $flops 0]]
  set last [dict get $arrival [lindex $flops end]]
  puts $chain_report "chain $chain [lindex $chain_clocks $chain] [llength $flops]"
  foreach inst $flops {
    puts $chain_report "  [$inst getName]"
  }
  puts [format "scan: chain %d on %s, %d flops, clock arrival %.1f ps down to %.1f ps" $chain \
    [lindex $chain_clocks $chain] [llength $flops] $first $last]
}
close $chain_report
puts "scan: $backward links clocked later than their source by more than $arrival_window ps"

# The tie cell that drove the scan outputs is left without a load.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      puts "scan: removed [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# repair
# The scan nets get electrical repair with the test inputs free. The SDC is read again once the parasitics are
# estimated, because the port delays count from the mean clock arrival. Hold is then repaired on the shift paths
# and the rest, with both corners loaded.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $slvt_pattern
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
read_constraints_for_hold
estimate_parasitics -placement
report_worst_slack -min
unset_case_analysis [get_ports {scan_en scan_mode}]
use_hold_delay_cells
set_pass_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 10
clear_drift_margins
set_dont_use $hold_delay_cells
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# The hold buffers and their legalization cost setup (-74 ps after them in the first run of this stage), and
# global-route parasitics cost more, so setup is repaired again here with a margin for the latter.
estimate_parasitics -placement
unset_dont_use $slvt_pattern
set_spine_setup_margin
set_pass_setup_margin
repair_timing -setup -repair_tns 100 -setup_margin 20
clear_drift_margins
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

source flow/port_skew.tcl
report_port_registers core_clk "stitch"
report_port_registers fabric_clk "stitch"

global_connect
check_supplies
check_constrained func

write_db $build_dir/4_5_stitch.odb
write_verilog $build_dir/4_5_stitch.v
