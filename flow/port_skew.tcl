# Port registers against the mean clock arrival, sourced by the tree and global-route stages
#
# Every port delay counts from the mean clock arrival at the registers, and sign-off holds each register on a port
# path within 5% of the period of that mean at every corner (45.45 ps at 0.909 ns, 50 ps at 1.0 ns). A port
# register that the tree clocks late or early costs its port path setup or hold. Useful skew is never put on
# them here, and nothing here moves an internal register, so the mean stays where the tree put it.

# The flow holds every port register to 40 ps, under sign-off's 45.45 ps. From global route to extraction speed-2's
# port registers moved by -7.3 to +6.0 ps, so the global-route stage aims at 35 ps.
set port_skew_limit 40.0
set port_tree_aim 25.0
set port_route_aim 35.0

# Registers on port paths: the capturing register of every timed check from an input, and every register in the
# fan-in of a timed output. Crossings and the reset pins are bounded by set_max_delay without clock latency, so
# their endpoints do not count.
proc port_register_pins {} {
  set pins [dict create]
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_latch_check])} {
      continue
    }
    dict set pins [get_full_name [[$path_end target_clk_path] pin]] 1
  }
  set outputs {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_output_delay]} {
      lappend outputs [$path_end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set pins [get_full_name $pin] 1
  }
  return $pins
}

# {pin {slow ps fast ps}} of every port register of the clock, from the mean at each corner, read as the SDC reads
# the mean
proc port_register_offsets {clock port_pins} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set full_name [sta::get_full_name $pin]
    if {![dict exists $port_pins $full_name]} {
      continue
    }
    set entry {}
    foreach corner {slow fast} {
      lappend entry $corner [expr {1e12 * ([dict get $corners $corner] - [dict get $means $corner])}]
    }
    dict set offsets $pin $entry
  }
  return [list $offsets [expr {1e12 * [dict get $means slow]}] [expr {1e12 * [dict get $means fast]}]]
}

# the larger offset of the two corners, with its sign
proc worst_offset {entry} {
  set worst 0.0
  foreach {corner offset} $entry {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# prints the worst port register and returns how many are over the limit
proc report_port_registers {clock label} {
  lassign [port_register_offsets $clock [port_register_pins]] offsets slow_mean fast_mean
  set worst 0.0
  set worst_pin ""
  set over 0
  dict for {pin entry} $offsets {
    set offset [worst_offset $entry]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [sta::get_full_name $pin]
    }
    if {abs($offset) > $::port_skew_limit} {
      incr over
    }
  }
  puts [format "port registers %s: %s mean %.1f ps SS, %.1f ps FF, worst %+.1f ps (%s), %d of %d over %.0f ps" \
    $label $clock $slow_mean $fast_mean $worst $worst_pin $over [dict size $offsets] $::port_skew_limit]
  return $over
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# middle of a net's loads, dummy loads left out
proc load_center {net} {
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr loads
  }
  if {$loads == 0} {
    return [[[lindex [$net getITerms] 0] getInst] getLocation]
  }
  return [list [expr {$x / $loads}] [expr {$y / $loads}]]
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Balance the port registers of a clock to within aim of its mean, at both corners.
# A late register sits below a tree buffer that legalization put far from its loads: in the first tree of the speed
# grade, four registers of u_ingress3 were 56 ps late because clkbuf_5_7_0 stood 82 um from the middle of the eleven
# leaf buffers that it drives. For a late register, the buffer above it that stands farthest from the middle of its
# loads, and more than tree_buffer_reach from it, moves there. An early register gets a delay buffer beside its clock
# pin. A change stands only if the register comes closer to the mean and its clock pin slew at the slow corner stays
# under clock_slew_limit.
set tree_buffer_reach 40.0
set clock_delay_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set clock_slew_limit 50.0
proc balance_port_registers {clock aim parasitics rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_pins [port_register_pins]
  set moved_buffers [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [port_register_offsets $clock $port_pins] offsets slow_mean fast_mean
    set moves {}
    set delayed {}
    dict for {pin entry} $offsets {
      set offset [worst_offset $entry]
      if {abs($offset) <= $aim} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {$offset > 0} {
        set farthest ""
        set farthest_distance $::tree_buffer_reach
        set net [$iterm getNet]
        for {set level 0} {$level < 8} {incr level} {
          set driver [driver_of $net]
          if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
          }
          lassign [load_center [output_net_of $driver]] center_x center_y
          lassign [$driver getLocation] x y
          set distance [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}]
          if {$distance > $farthest_distance} {
            set farthest $driver
            set farthest_distance $distance
            set farthest_center [list $center_x $center_y]
          }
          set net [input_net_of $driver]
          if {$net eq "NULL"} {
            break
          }
        }
        if {$farthest eq "" || [dict exists $moved_buffers [$farthest getName]]} {
          continue
        }
        dict set moved_buffers [$farthest getName] 1
        lappend moves [list $pin $offset $farthest [$farthest getLocation]]
        $farthest setLocation {*}[lmap value $farthest_center {expr {int($value)}}]
      } else {
        set need [expr {-$offset - $aim / 2.0}]
        set master [lindex $::clock_delay_masters [expr {$need > 30 ? 2 : ($need > 15 ? 1 : 0)}]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $master -load_pins [list $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        lappend delayed $pin
      }
    }
    if {[llength $moves] + [llength $delayed] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -$parasitics

    # moves that did not bring the register closer, or left its clock pin slow, go back
    set undone 0
    if {[llength $moves] > 0} {
      lassign [port_register_offsets $clock $port_pins] offsets slow_mean fast_mean
      foreach move $moves {
        lassign $move pin before buffer location
        set after [worst_offset [dict get $offsets $pin]]
        set slew [get_property $pin slew_max]
        puts [format "port registers: %s moved for %s, %+.1f ps before, %+.1f ps after, %.1f ps slew" \
          [$buffer getName] [sta::get_full_name $pin] $before $after $slew]
        if {abs($after) >= abs($before) || $slew > $::clock_slew_limit} {
          $buffer setLocation {*}$location
          incr undone
        }
      }
      if {$undone > 0} {
        detailed_placement
        estimate_parasitics -$parasitics
      }
    }
    puts "port registers: round $round, [expr {[llength $moves] - $undone}] tree buffers moved ($undone undone),\
      [llength $delayed] registers given a clock delay buffer"
  }
}
