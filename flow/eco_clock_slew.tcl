# Clock ECO stage, slew session: the routed clock slew at the register clock pins, at the typical corner, on the
# parasitics of a routed database. Sign-off judges clock slew at TT, and with the same extraction rules this
# session read the same 87.8 ps as sign-off on the 13 pins of run rel20-b's one miss.
# Writes FLOW_ECO_SLEW: one Tcl list a line for each clock net whose worst register clock pin exceeds the aim,
# {net driver worst_ps {sink pins}}, and prints the worst pin and the count of pins over the aim.
# Called by flow/eco_clock.tcl with FLOW_ECO_ODB, FLOW_ECO_SPEF and FLOW_ECO_SLEW set.
source flow/settings.tcl
# The aim lies 5 ps under the specification's 60 ps at TT, so that a net mended here ends with room.
set slew_aim 55.0
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz
                 OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz
                 SEQ_${vt}_TT_nldm_220123.lib} {
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_ECO_ODB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_spef $::env(FLOW_ECO_SPEF)
set block [ord::get_db_block]

set pins 0
set over 0
set worst_slew 0.0
set worst_pin ""
array unset net_worst
array unset net_sinks
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_aim} {
    incr over
  }
  set name [[$iterm getNet] getName]
  lappend net_sinks($name) [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {![info exists net_worst($name)] || $slew > $net_worst($name)} {
    set net_worst($name) $slew
  }
}
if {$pins == 0} {
  error "eco clock slew: no register clock pin found"
}
set out [open $::env(FLOW_ECO_SLEW) w]
foreach name [lsort [array names net_worst]] {
  if {$net_worst($name) <= $slew_aim} {
    continue
  }
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  puts $out [list $name $driver [format %.1f $net_worst($name)] $net_sinks($name)]
}
close $out
puts [format "eco clock slew: %d register clock pins, worst %.1f ps at %s, %d over the aim of %.0f ps" $pins \
  $worst_slew $worst_pin $over $slew_aim]
