# Slow and fast corners together, for the stages from the clock tree on, where hold is repaired
source flow/settings.tcl

set fast_libs [string map {_SS_ _FF_} $slow_libs]

proc load_corners {odb} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $odb
  read_constraints $::env(FLOW_SDC)
}

# hold repair margin
# In run clean-1 the worst register-to-register hold path went from +10 ps after the last repair before detailed
# routing (its margin) to +8.2 ps at sign-off, so 4 ps covers twice that drift. The port paths need no more once
# their delays are read after the parasitics.
set hold_margin 4

# input-port hold margin
# In run clean-6 the input-port hold paths (pass_in and the AHB write data) were repaired to +4.0 ps on global-route
# parasitics and read -13.1 ps at sign-off (FF), a drift of 17.1 ps that the register-to-register paths did not show
# (their worst was +1.0 ps at TT). While hold is repaired before detailed routing, the earliest input arrival is
# taken this much before the mean (the SDC reads ::flow_port_hold_margin), on top of the hold margin.
set port_hold_margin 18

# hold delay cells
# The kit's HB1xp67 to HB4xp67 delay cells fall under the platform's bar on fractional drives (*xp*). At FF and a
# light load HB4xp67 gives 34 to 41 ps for 0.102 um2, against 13 to 19 ps for 0.073 um2 from BUFx2, the buffer that
# hold repair took in run clean-7, where 560 of the 2,700 hold buffer chains served pass_in and 471 scan links.
# Hold repair alone may use them, in the slowest flavour.
#
# An HB4xp67 takes 67 to 120 ps at SS, up to three times its FF delay. In run clean-11 the global-route stage put
# one on req3_data[53] ahead of the input buffer that also feeds the port's setup-critical loads, and the path
# ended the stage at -13.9 ps of setup once the repaired nets were routed again. Hold repair therefore keeps 20 ps
# of setup slack on the paths it delays, the margin that the stitch stage's setup repair keeps for the next
# parasitics.
set hold_setup_margin 20
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc use_hold_delay_cells {} {
  unset_dont_use $::hold_delay_cells
}

# The SDC with the input-port hold margin, for the hold repair stages
proc read_constraints_for_hold {} {
  set ::flow_port_hold_margin $::port_hold_margin
  read_constraints $::env(FLOW_SDC)
  unset ::flow_port_hold_margin
}

# drift margins
# Run drift-13 compared the global-route view of runs clean-11 and clean-12 with their extraction, path class by
# path class. Setup on the paths that leave the spine lost 36 ps on average (p5 -60 ps), because the crossbar's
# select and OR nets route 10 to 30% heavier than estimated, while other paths gained. Hold lost up to 17 ps on scan
# links between units and up to 9.3 ps on D pins, and under 4 ps on the other scan links. These classes are repaired
# to larger margins before detailed routing, set as clock uncertainty on the capturing registers' clock pins. A pin's
# uncertainty replaces the clock's, so the SDC's figure is added to it.
set spine_setup_margin 50
set scan_link_hold_margin 17
set register_hold_margin 8
set drift_margin_pins {}

proc sdc_uncertainty {kind clock} {
  set file [open $::env(FLOW_SDC)]
  set text [read $file]
  close $file
  if {![regexp -- "set_clock_uncertainty -$kind (\[0-9.\]+) \\\[get_clocks $clock\\\]" $text -> value]} {
    error "no $kind uncertainty for $clock in $::env(FLOW_SDC)"
  }
  return $value
}

# The kit's registers clock on CLK and the SRAM macros on clk.
proc clock_pin_of {cell} {
  return [get_pins -quiet -of_objects $cell -filter "name==CLK||name==clk"]
}

# setup: each core-clock register or macro that a path from a register of the spine reaches under the margin
proc set_spine_setup_margin {} {
  set spine_registers {}
  foreach cell [all_registers -clock core_clk -cells] {
    if {[string match u_spine/* [get_full_name $cell]]} {
      lappend spine_registers $cell
    }
  }
  set core_cells [dict create]
  foreach cell [concat [all_registers -clock core_clk -cells] [get_cells -hierarchical -filter "ref_name=~fakeram*" *]] {
    dict set core_cells [get_full_name $cell] 1
  }
  set uncertainty [expr {[sdc_uncertainty setup core_clk] + $::spine_setup_margin}]

  # The endpoints are read out first, since a new uncertainty frees the paths that the timer found. Output ports
  # are left out: a scan chain that ends on a spine register reaches scan_out, and get_cells fails on a port.
  set outputs [dict create]
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  set endpoints {}
  foreach path [find_timing_paths -from $spine_registers -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max [expr {5 + $::spine_setup_margin}]] {
    set endpoint [get_property $path endpoint]
    if {![dict exists $outputs [get_full_name $endpoint]]} {
      lappend endpoints $endpoint
    }
  }
  set count 0
  foreach endpoint $endpoints {
    set cell [get_cells -of_objects $endpoint]
    set pin [clock_pin_of $cell]
    if {$pin ne "" && [dict exists $core_cells [get_full_name $cell]]} {
      set_clock_uncertainty -setup $uncertainty $pin
      set_clock_uncertainty -hold [sdc_uncertainty hold core_clk] $pin
      lappend ::drift_margin_pins $pin
      incr count
    }
  }
  puts "drift margins: setup margin of $::spine_setup_margin ps on $count registers and macros reached from the spine"
}

# hold: the capturing register of each scan link between units, and each register with a D pin under the margin
proc set_hold_margins {} {
  set base [sdc_uncertainty hold core_clk]
  set chains [open $::build_dir/reports/scan_chains.txt]
  set previous ""
  set links 0
  array unset link_capture
  while {[gets $chains line] >= 0} {
    if {[regexp {^chain } $line]} {
      set previous ""
      continue
    }
    set name [string trim $line]
    if {$previous ne "" && [lindex [split $previous /] 0] ne [lindex [split $name /] 0]} {
      set link_capture($name) 1
      incr links
    }
    set previous $name
  }
  close $chains

  # The chain list holds database names, whose escaped brackets get_cells does not match.
  set core_registers [dict create]
  foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
    set clock_pin [clock_pin_of $cell]
    dict set core_registers [get_full_name $cell] $clock_pin
    if {[info exists link_capture([[sta::sta_to_db_inst $cell] getName])]} {
      set_clock_uncertainty -hold [expr {$base + $::scan_link_hold_margin - $::hold_margin}] $clock_pin
      set_clock_uncertainty -setup [sdc_uncertainty setup core_clk] $clock_pin
      lappend ::drift_margin_pins $clock_pin
    }
  }
  # Paths from the input ports, whose startpoint has no hierarchy, keep the port margin of the SDC.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $::register_hold_margin] {
    if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
      lappend endpoints [get_property $path endpoint]
    }
  }
  set registers 0
  foreach pin $endpoints {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin lib_pin_name] ne "D" || ![dict exists $core_registers $cell_name]} {
      continue
    }
    set clock_pin [dict get $core_registers $cell_name]
    if {[lsearch -exact $::drift_margin_pins $clock_pin] >= 0} {
      continue
    }
    set_clock_uncertainty -hold [expr {$base + $::register_hold_margin - $::hold_margin}] $clock_pin
    set_clock_uncertainty -setup [sdc_uncertainty setup core_clk] $clock_pin
    lappend ::drift_margin_pins $clock_pin
    incr registers
  }
  puts "drift margins: hold margin of $::scan_link_hold_margin ps on $links scan links between units,\
    $::register_hold_margin ps on $registers registers with a D pin under it"
}

# setup: the passing-bus registers
# In run speed-2 the passing-bus inputs lost 71 ps of setup from global route to extraction, with no margin for it
# (+36.3 ps to -34.8 ps). A hold delay cell at the pin drove the long wire, and the register's clock came 73 ps
# before the mean. The repairs before detailed routing keep that loss as a setup margin on these registers, in
# setup and in hold repair alike, so that hold repair puts no slow cell on their paths.
set pass_setup_margin 71
proc set_pass_setup_margin {} {
  set uncertainty [expr {[sdc_uncertainty setup core_clk] + $::pass_setup_margin}]
  set count 0
  foreach cell [all_registers -clock core_clk -cells] {
    if {![string match u_pass_reg/* [get_full_name $cell]]} {
      continue
    }
    set pin [clock_pin_of $cell]
    if {$pin eq "" || [lsearch -exact $::drift_margin_pins $pin] >= 0} {
      continue
    }
    set_clock_uncertainty -setup $uncertainty $pin
    set_clock_uncertainty -hold [sdc_uncertainty hold core_clk] $pin
    lappend ::drift_margin_pins $pin
    incr count
  }
  puts "drift margins: setup margin of $::pass_setup_margin ps on $count passing-bus registers"
}

# back to the SDC's uncertainty, for the reports at the end of a stage
proc clear_drift_margins {} {
  foreach pin $::drift_margin_pins {
    set_clock_uncertainty -setup [sdc_uncertainty setup core_clk] $pin
    set_clock_uncertainty -hold [sdc_uncertainty hold core_clk] $pin
  }
  set ::drift_margin_pins {}
}
