# Setup slack of a placed database by path class, at the slow corner with placement parasitics, as the placement
# stage's own report reads it. Each endpoint counts once, with its worst path, and goes to the class of that path's
# startpoint and endpoint units; the register groups (bit index and flop suffix left out) give the finer split.
#
#   CLASS_ODB=build/flow/3_place.odb CLASS_SDC=constraints/func.sdc CLASS_OUT=classes.txt \
#     CORE_PERIOD_PS=909 MAX_DELAY_PS=909 openroad -no_init -no_splash -threads 4 -exit scripts/path_classes.tcl
#
# CLASS_PARASITICS=global_routing or a SPEF file reads a later stage, with propagated clocks.
#
# CLASS_SLACK_MAX (ps, default 400) bounds the endpoints read; a class whose worst slack lies above it is not listed.
#
# CLASS_SLVT_ROUNDS=N first gives every standard cell on a failing path its SLVT twin, N times over, in this session
# only: a bound on what a threshold mix can give at the same sizes, with the SLVT share it costs. Nothing is written
# unless CLASS_WRITE_ODB names a database for the result.
source flow/settings.tcl
load_stage $::env(CLASS_ODB) 0

# After the tree the clocks are propagated, and CLASS_PARASITICS may name a SPEF or "global_routing".
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "placement"}]
source $platform_dir/setRC.tcl
if {$parasitics eq "placement"} {
  read_constraints $::env(CLASS_SDC)
  estimate_parasitics -placement
} else {
  # The port delays count from the mean clock arrival, so the SDC is read again once the clock wires have their
  # parasitics.
  set ::clock_tree_built 1
  read_constraints $::env(CLASS_SDC)
  if {$parasitics eq "global_routing"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  } else {
    read_spef $parasitics
  }
  read_constraints $::env(CLASS_SDC)
}

# CLASS_MARGINS=1 puts in the setup margins that the flow's repairs before detailed routing keep: the spine's drift
# margin and the passing-bus registers' margin.
if {[info exists ::env(CLASS_MARGINS)] && $::env(CLASS_MARGINS)} {
  source flow/corners.tcl
  set_spine_setup_margin
  set_pass_setup_margin
}

set slvt_rounds [expr {[info exists ::env(CLASS_SLVT_ROUNDS)] ? $::env(CLASS_SLVT_ROUNDS) : 0}]
set slvt_log {}
for {set round 1} {$round <= $slvt_rounds} {incr round} {
  set swapped 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach arrival [get_property $path points] {
      set pin [get_property $arrival pin]
      if {[sta::Pin_is_top_level_port $pin]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin eq ""} {
        continue
      }
      replace_cell $inst $twin
      incr swapped
    }
  }
  estimate_parasitics -placement
  lappend slvt_log "slvt round $round: $swapped cells given their SLVT twin, worst slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {[info exists ::env(CLASS_WRITE_ODB)]} {
  write_db $::env(CLASS_WRITE_ODB)
  lappend slvt_log "written: $::env(CLASS_WRITE_ODB)"
}
lappend slvt_log [format "SLVT share: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 400}]
set out [open $::env(CLASS_OUT) w]

# the unit of a pin: a port group, a macro, or the block's units by instance name
proc port_group {name} {
  foreach {pattern group} {
    {req*_ready} west {req*} west {rsp*} west {snp*} west
    {mc_*} link {pass_*} pass {ahb_*} ahb {scan_*} scan {*_rst_n} reset
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc unit_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return "port:[port_group [get_full_name $pin]]"
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {[string match fakeram* [get_property [get_lib_cells -of_objects $inst] name]]} {
    return sram:[string map {fakeram_256x128 tag fakeram_256x64 sharer} [get_property [get_lib_cells -of_objects $inst] name]]
  }
  foreach {pattern unit} {
    {u_spine/u_table/*} table {u_spine/u_xbar/*} xbar {u_spine/g_lane*} lane {u_spine/u_snoop/*} snoop
    {u_spine/*} spine {u_bank*} bank {u_ingress*} ingress {u_response_buffer*} out_buffer {u_snoop_buffer*} out_buffer
    {u_regfile/*} regfile {u_ahb_slave/*} ahb_slave {u_pass_reg/*} pass_reg {u_*reset_sync/*} reset_sync
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return top
}

# the register group of a pin: its instance name without unit numbers, bit indices and the flop suffix
proc group_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
  }
  set name [get_full_name [$pin instance]]
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub -all {(u_bank|u_ingress|u_response_buffer)[0-9]+} $name {\1N} name
  regsub -all {g_lane\.} $name {g_lane} name
  if {[sta::Pin_is_top_level_port $pin] == 0 && [string match sram:* [unit_of $pin]]} {
    append name /[regsub {_in.*|\[.*} [get_property $pin lib_pin_name] {}]
  }
  return $name
}

# a pin by name, to report its path again once the path objects are gone
proc pin_ref {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [list get_ports [get_full_name $pin]]
  }
  return [list get_pins [get_full_name $pin]]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_max]
puts $out [join $slvt_log \n]
puts $out "endpoints with setup slack under $slack_max ps: [llength $paths]"
array set class_worst {}
array set class_count {}
array set class_failing {}
array set group_worst {}
array set group_count {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class "[unit_of $start] -> [unit_of $end]"
  set group "[group_of $start] -> [group_of $end]"
  if {![info exists class_worst($class)] || $slack < $class_worst($class)} {
    set class_worst($class) $slack
  }
  incr class_count($class)
  if {![info exists group_worst($group)] || $slack < $group_worst($group)} {
    set group_worst($group) $slack
  }
  incr group_count($group)
  if {$slack < 0} {
    incr class_failing($class)
  }
  if {$slack == $class_worst($class)} {
    set class_path($class) [list [pin_ref $start] [pin_ref $end]]
  }
}

proc by_slack {array_name} {
  upvar 1 $array_name worst
  set rows {}
  foreach key [array names worst] {
    lappend rows [list $key $worst($key)]
  }
  return [lsort -real -index 1 $rows]
}

puts $out [format "\n%-40s %10s %9s %9s" "class (start -> end unit)" "worst, ps" endpoints failing]
foreach row [by_slack class_worst] {
  lassign $row key worst
  set failing [expr {[info exists class_failing($key)] ? $class_failing($key) : 0}]
  puts $out [format "%-40s %10.1f %9d %9d" $key $worst $class_count($key) $failing]
}
# the ports under their budgets, each group's worst path in and out, whatever an endpoint's worst path is
puts $out [format "\n%-40s %10s %10s" "port group" "in, ps" "out, ps"]
foreach group {west link pass ahb} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[port_group [get_full_name $port]] ne $group || [get_full_name $port] in {core_clk fabric_clk}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set row {}
  foreach {direction ports} [list -from $inputs -to $outputs] {
    set worst ""
    if {[llength $ports] > 0} {
      foreach path [find_timing_paths -path_delay max $direction $ports -group_path_count 1] {
        set worst [format %.1f [get_property $path slack]]
      }
    }
    lappend row [expr {$worst eq "" ? "none" : $worst}]
  }
  puts $out [format "%-40s %10s %10s" $group {*}$row]
}

puts $out [format "\n%-100s %10s %9s" "register groups (start -> end), worst 80" "worst, ps" endpoints]
foreach row [lrange [by_slack group_worst] 0 79] {
  lassign $row key worst
  puts $out [format "%-100s %10.1f %9d" $key $worst $group_count($key)]
}
close $out

# the worst path of each class within 100 ps, in full, to read its cause
foreach row [by_slack class_worst] {
  lassign $row key worst
  if {$worst > 100} {
    continue
  }
  lassign $class_path($key) from to
  puts "class $key"
  report_checks -from [{*}$from] -to [{*}$to] -fields {fanout cap slew} -digits 1
}
