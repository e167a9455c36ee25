# Early SRAM clocks, sourced by flow/cts.tcl once the register tree is built
#
# Each macro gets a branch of its own. A buffer beside a tap on the ungated tree isolates the tree net, repeaters
# carry the clock toward the macro, and delay buffers and a driver beside the macro's pin set the arrival. The
# target is sram_lead ahead of the mean arrival at the flops that drive the macro's pins. That gives the macro
# inputs their hold time and lends the same time to the read stage.
set sram_lead 60.0
set sram_lead_window 10.0
set dbu [$block getDbUnitsPerMicron]

# branch stages
# A stage is a buffer driving up to sram_repeater_distance of M5 wire (19 ohm/um, 0.17 fF/um). The wire's own delay
# grows with the square of its length while a buffer adds about 20 ps, so the delay per um is lowest near 90 um,
# where a stage takes about 48 ps at SS and ends with 60 to 70 ps of slew. The first tap is chosen with 15 ps per
# stage and 0.4 ps/um, and 35 ps for the driver into the macro's 25 fF clock pin. The isolating buffer is a BUFx12,
# whose input loads the tree net less than a BUFx16f.
set sram_repeater_distance 90.0
set sram_stage_delay 15.0
set sram_wire_delay 0.4
set sram_driver_delay 35.0
set sram_tap_reach 180.0
set isolation_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set driver_masters {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set driver_master [[ord::get_db] findMaster [lindex $driver_masters 0]]

proc clock_latency {flop} {
  set data_pin [get_pins -of_objects $flop -filter "name==D"]
  set path_end [lindex [find_timing_paths -to $data_pin -path_delay max -corner slow] 0]
  return [expr {[$path_end target_clk_delay] * 1e12}]
}

proc mean_latency {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [clock_latency $flop]}]
  }
  return [expr {$total / [llength $flops]}]
}

# macro keep-outs
set macro_keepouts {}
foreach inst [dict keys $sram_clock_net] {
  set box [$inst getBBox]
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  lappend macro_keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# A branch cell that would land on a macro or its halo moves sideways to the nearer long edge, since the macros
# are tall and narrow. The wire estimate is a straight Steiner line and does not see the macros.
proc place_at {inst x y} {
  global macro_keepouts
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set y [expr {$y - $y % $height}]
  foreach keepout $macro_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - $width : $x1}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net_of {inst} {
  return [[$inst findITerm Y] getNet]
}

# Connect a branch in order: isolating buffer, repeaters, delay buffers, driver.
proc connect_branch {entry} {
  lassign $entry launch_flops candidates choice isolation repeaters delays driver
  set net [output_net_of $isolation]
  foreach cell [concat $repeaters [lreverse $delays] [list $driver]] {
    [$cell findITerm A] disconnect
    [$cell findITerm A] connect $net
    if {$cell ne $driver} {
      set net [output_net_of $cell]
    }
  }
}

proc add_buffer {master inst_name net_name} {
  global block
  set buffer [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc remove_buffer {buffer} {
  set net [output_net_of $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Move a branch to tap candidate choice with the given number of delay buffers. A new tap gets the isolating
# buffer beside it and a fresh set of repeaters spaced evenly on the line to the driver.
proc set_branch {inst choice delay_count} {
  global sram_branch delay_master repeater_master sram_repeater_distance dbu
  lassign [dict get $sram_branch $inst] launch_flops candidates old_choice isolation repeaters delays driver
  set name [string map {/ _} [$inst getName]]
  if {$choice != $old_choice} {
    set tap [sta::sta_to_db_pin [get_pins [lindex $candidates $choice]]]
    [$isolation findITerm A] disconnect
    [$isolation findITerm A] connect [$tap getNet]
    lassign [[$tap getInst] getLocation] tap_x tap_y
    place_at $isolation $tap_x $tap_y
    foreach repeater $repeaters {
      remove_buffer $repeater
    }
    set repeaters {}
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $tap_x) + abs($driver_y - $tap_y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($distance / $sram_repeater_distance)))}]
    for {set index 0} {$index < $stages - 1} {incr index} {
      set repeater [add_buffer $repeater_master "${name}_clock_repeater_$index" "${name}_clock_repeater_net_$index"]
      set fraction [expr {($index + 1.0) / $stages}]
      place_at $repeater [expr {round($tap_x + ($driver_x - $tap_x) * $fraction)}] \
        [expr {round($tap_y + ($driver_y - $tap_y) * $fraction)}]
      lappend repeaters $repeater
    }
  }
  while {[llength $delays] < $delay_count} {
    set index [llength $delays]
    set delay [add_buffer $delay_master "${name}_clock_delay_$index" "${name}_clock_delay_net_$index"]
    lassign [$driver getLocation] driver_x driver_y
    place_at $delay $driver_x $driver_y
    lappend delays $delay
  }
  while {[llength $delays] > $delay_count} {
    remove_buffer [lindex $delays end]
    set delays [lrange $delays 0 end-1]
  }
  set entry [list $launch_flops $candidates $choice $isolation $repeaters $delays $driver]
  connect_branch $entry
  dict set sram_branch $inst $entry
}

proc tap_distance {pin_name pin_box} {
  global dbu
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getBBox]
  return [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
}

set sram_branch [dict create]
foreach inst [dict keys $sram_clock_net] {
  set name [string map {/ _} [$inst getName]]
  set pin_box [[$inst findITerm clk] getBBox]

  # driving flops and their mean arrival
  set macro [get_cells [$inst getName]]
  set macro_inputs [get_pins -of_objects $macro -filter "direction==input"]
  set launch_flops {}
  foreach cell [get_fanin -to $macro_inputs -startpoints_only -only_cells -flat] {
    if {[string match *DFF* [get_property $cell ref_name]] || [string match SDFH* [get_property $cell ref_name]]} {
      lappend launch_flops $cell
    }
  }
  if {[llength $launch_flops] == 0} {
    error "[$inst getName] has no driving flops"
  }
  set nearest ""
  set nearest_distance ""
  foreach flop $launch_flops {
    set box [[sta::sta_to_db_inst $flop] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set reference [mean_latency $launch_flops]
  set target [expr {$reference - $sram_lead}]

  # taps
  # The candidates are the buffer outputs on the nearest driving flop's clock path, from the root down to its first
  # clock gate, within sram_tap_reach of the macro's clock pin. The first tap is the latest one from which the
  # branch's stages can still reach the target.
  set data_pin [get_pins -of_objects $nearest -filter "name==D"]
  set clock_path [[lindex [find_timing_paths -to $data_pin -path_delay max -corner slow] 0] target_clk_path]
  set candidates {}
  foreach pin [lreverse [$clock_path pins]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      break
    }
    if {[tap_distance [get_full_name $pin] $pin_box] <= $sram_tap_reach} {
      lappend candidates [get_full_name $pin]
    }
  }
  if {[llength $candidates] == 0} {
    error "no tree net within reach of [$inst getName]"
  }
  set choice 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set candidate [lindex $candidates $index]
    set distance [tap_distance $candidate $pin_box]
    set stages [expr {max(1, int(ceil($distance / $sram_repeater_distance)))}]
    set branch_delay [expr {$sram_stage_delay * $stages + $sram_wire_delay * $distance + $sram_driver_delay}]
    if {[get_property [get_pins $candidate] arrival_max_rise] + $branch_delay <= $target} {
      set choice $index
    }
  }

  # branch
  set isolation [add_buffer $isolation_master "${name}_clock_tap" "${name}_clock_tap_net"]
  set driver [add_buffer $driver_master "${name}_clock_driver" "${name}_clock_net"]
  place_at $driver [$pin_box xMin] [$pin_box yMin]
  [$inst findITerm clk] connect [output_net_of $driver]
  dict set sram_branch $inst [list $launch_flops $candidates -1 $isolation {} {} $driver]
  set_branch $inst $choice 0
}

# Each round measures every lead. An early branch gets one more delay buffer, and a late one loses one, or moves its
# tap one level up when it has none. Branches share tree nets, so a change can move a neighbour, and each branch
# ends in the state that gave its best lead.
set best [dict create]
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {inst entry} $sram_branch {
    lassign $entry launch_flops candidates choice isolation repeaters delays driver
    set reference [mean_latency $launch_flops]
    set lead [expr {$reference - [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]}]
    if {![dict exists $best $inst] || abs($lead - $sram_lead) < abs([lindex [dict get $best $inst] 0] - $sram_lead)} {
      dict set best $inst [list $lead $choice [llength $delays]]
    }
    if {$lead > $sram_lead + $sram_lead_window} {
      set_branch $inst $choice [expr {[llength $delays] + 1}]
    } elseif {$lead < $sram_lead - $sram_lead_window && [llength $delays] > 0} {
      set_branch $inst $choice [expr {[llength $delays] - 1}]
    } elseif {$lead < $sram_lead - $sram_lead_window && $choice > 0} {
      set_branch $inst [expr {$choice - 1}] 0
    } else {
      continue
    }
    incr changed
  }
  puts "cts: SRAM clock round $round, $changed branches changed"
  if {$changed == 0} {
    break
  }
}
dict for {inst entry} $best {
  lassign $entry lead choice delay_count
  set_branch $inst $choice $delay_count
}

# trim
# A delay buffer moves a lead by about 20 ps, the whole window, so the rounds can leave a lead at either edge, where
# legalization and setup repair can push it out. Each branch therefore also tries one delay buffer fewer and the two
# smaller drivers, which arrive about 5 and 10 ps later than the BUFx16f, and keeps the state nearest the target.
# Neither change reaches the tree, so the flops' mean arrivals are read once.
set settled [dict map {inst entry} $best {lindex $entry 2}]
estimate_parasitics -placement
set references [dict map {inst entry} $sram_branch {mean_latency [lindex $entry 0]}]
set trimmed [dict create]
foreach fewer {0 1} {
  foreach master_name $driver_masters {
    set tried {}
    dict for {inst entry} $sram_branch {
      lassign $entry launch_flops candidates choice isolation repeaters delays driver
      set delay_count [expr {[dict get $settled $inst] - $fewer}]
      if {$delay_count >= 0} {
        set_branch $inst $choice $delay_count
        $driver swapMaster [[ord::get_db] findMaster $master_name]
        lappend tried $inst
      }
    }
    estimate_parasitics -placement
    foreach inst $tried {
      set lead [expr {[dict get $references $inst] - [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]}]
      if {![dict exists $trimmed $inst] || abs($lead - $sram_lead) < abs([lindex [dict get $trimmed $inst] 0] - $sram_lead)} {
        dict set trimmed $inst [list $lead [expr {[dict get $settled $inst] - $fewer}] $master_name]
      }
    }
  }
}
dict for {inst entry} $trimmed {
  lassign $entry lead delay_count master_name
  lassign [dict get $sram_branch $inst] launch_flops candidates choice isolation repeaters delays driver
  set_branch $inst $choice $delay_count
  $driver swapMaster [[ord::get_db] findMaster $master_name]
}

# lead report
# The tree stage reads the leads again after legalization and setup repair.
proc report_sram_leads {} {
  global sram_branch
  dict for {inst entry} $sram_branch {
    lassign $entry launch_flops candidates choice isolation repeaters delays driver
    set reference [mean_latency $launch_flops]
    set tap [lindex $candidates $choice]
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    puts [format "cts: %-32s clock %6.1f ps, its flops %6.1f ps, lead %5.1f ps, from %s (%.0f um), %d repeaters, %d delay buffers, %s" \
      [$inst getName] $arrival $reference [expr {$reference - $arrival}] $tap \
      [tap_distance $tap [[$inst findITerm clk] getBBox]] [llength $repeaters] [llength $delays] \
      [string map {_ASAP7_75t_SL ""} [[$driver getMaster] getName]]]
  }
}

estimate_parasitics -placement
report_sram_leads
