# Clock trees for both clocks, early SRAM clocks, then setup repair
source flow/corners.tcl
load_corners $build_dir/3_place.odb

set block [ord::get_db_block]
set_thread_count $num_threads
source $platform_dir/setRC.tcl
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}

# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M5 and above with 19.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $slvt_pattern

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well ahead of everything else. They come
# off before the tree is built and get branches of their own below.
set sram_clock_net [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clock_net $inst [$pin getNet]
    $pin disconnect
  }
}
puts "cts: [dict size $sram_clock_net] SRAM clock pins taken off"

# trees
# A leaf net of up to 10 flops within 20 um keeps the routed leaf wire short enough for the 60 ps clock slew
# limit at TT (run clean-1 had 30 um leaves at up to 89 ps). SLVT buffers from BUFx8 up and a 60 um repeater
# distance shorten the insertion delay, and so the part of every path that the derates act on.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -distance_between_buffers 60 \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets

# lone flops on trunk nets
# The builder leaves a few flops on a net that also drives many tree buffers. In run clean-6, eight clock pins sat on
# such nets, and u_bank2/update_sharer_words[33] had 114 ps of slew at TT on a net that drove 15 BUFx16f over
# 60 um. Each such flop moves to the leaf net below the nearest buffer of that net, where the builder put its
# neighbours, so its latency stays that of a leaf. Clock gates stay where they are, since their whole subtree
# was balanced from there. The move comes before any parasitics are estimated in this session: a pin moved after
# an estimate kept its old net's slew (161 ps at the slow corner on clean-6's tree database).
proc tree_buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      lappend loads $inst
    }
  }
  return $loads
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [tree_buffer_loads $net]] < 2} {
    continue
  }
  foreach pin [flop_clock_pins $net] {
    lassign [[$pin getInst] getLocation] x y
    set leaf $net
    for {set depth 0} {$depth < 12} {incr depth} {
      set nearest ""
      set best 1e18
      foreach buffer [tree_buffer_loads $leaf] {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $buffer
        }
      }
      if {$nearest eq ""} {
        break
      }
      set leaf [output_net $nearest]
      if {$leaf eq "NULL" || [llength [flop_clock_pins $leaf]] > 0} {
        break
      }
    }
    if {$leaf eq "NULL" || $leaf eq $net || [llength [flop_clock_pins $leaf]] == 0} {
      puts "cts: no leaf net found below [$net getName] for [[$pin getInst] getName]"
      continue
    }
    puts "cts: [[$pin getInst] getName] moved from [$net getName] to [$leaf getName]"
    $pin disconnect
    $pin connect $leaf
    incr moved
  }
}
puts "cts: $moved lone flops moved to leaf nets"

# The tree is legalized before the SRAM branches are timed against it. Legalized afterwards, it moved the mean
# arrival at one macro's flops by 8 ps.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb

source flow/sram_clocks.tcl

# The SDC is read again so that port delays follow the built tree.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# clock pin slew, slow corner
# Sign-off holds clock pins to 60 ps at TT; the slow corner here is the harder reading of the same nets.
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "name==CLK"] {
  set slew [get_property $pin slew_max]
  if {$slew > 60} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts: worst register clock pin slew at the slow corner %.1f ps (%s), %d pins over 60 ps" \
  $worst_slew $worst_pin $over]

# port registers
# Sign-off holds them within 45.45 ps of the mean at 0.909 ns. Read on speed-2's databases as sign-off reads them,
# no port register moved by more than 14.4 ps between this stage and extraction, so the tree aims at 25 ps.
source flow/port_skew.tcl
report_port_registers core_clk "tree"
report_port_registers fabric_clk "tree"
balance_port_registers core_clk $port_tree_aim placement 3
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_port_registers core_clk "tree, balanced"

# setup repair
# Setup is repaired in the functional mode as the SDC states it. Hold waits for the chains, which are stitched in
# the next stage.
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_pattern
repair_timing -setup -repair_tns 100 -setup_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
puts "cts: SRAM leads after setup repair"
report_sram_leads

global_connect
check_supplies
check_constrained func
write_db $build_dir/4_cts.odb
