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
