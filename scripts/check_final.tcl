# Final targets that the sign-off command leaves to us: CHECK_ODB=ODB openroad -exit scripts/check_final.tcl
source flow/settings.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final.odb"}]
if {![file exists $odb]} {
  puts "FAIL database: $odb does not exist"
  puts "FINAL CHECKS FAIL"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SLVT share of the standard cells
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  incr cells
  if {[string match $slvt_pattern $name]} {
    incr slvt_cells
  }
}
set share [expr {$cells > 0 ? double($slvt_cells) / $cells : 1.0}]
verdict slvt [expr {$cells > 0 && $share <= $slvt_max_share}] \
  [format "%d of %d cells, %.3f%% (at most %.0f%%)" $slvt_cells $cells [expr {100.0 * $share}] \
    [expr {100.0 * $slvt_max_share}]]

# outline
# The outline frozen at RTL freeze. A width that is a whole number of sites and a height that is a whole number
# of rows can miss 1.25 : 1 by one site plus one row scaled to width.
set frozen_die {263.25 210.60}
set frozen_core {257.85 206.28}
set aspect_tolerance [expr {$site_width + $aspect_ratio * $row_height}]
set outline_faults {}
foreach kind {die core} {
  set box [expr {$kind eq "die" ? [$block getDieArea] : [$block getCoreArea]}]
  set width [um [$box dx]]
  set height [um [$box dy]]
  lassign [set frozen_$kind] frozen_width frozen_height
  if {abs($width - $frozen_width) > 0.0005 || abs($height - $frozen_height) > 0.0005} {
    lappend outline_faults [format "%s is %.3f x %.3f um, frozen at %.3f x %.3f" $kind $width $height \
      $frozen_width $frozen_height]
  }
  if {abs($width - $aspect_ratio * $height) > $aspect_tolerance} {
    lappend outline_faults [format "%s is %.4f : 1" $kind [expr {$width / $height}]]
  }
  lappend outline_figures [format "%s %.3f x %.3f um (%.4f : 1)" $kind $width $height [expr {$width / $height}]]
}
verdict outline [expr {[llength $outline_faults] == 0}] \
  [expr {[llength $outline_faults] ? [join $outline_faults "; "] : "[join $outline_figures {, }], frozen at [join $frozen_die { x }] and [join $frozen_core { x }] um, $aspect_ratio : 1 wanted"}]

# supply straps on the power-only layers
# Signals above M7 are the sign-off command's to find, so only the straps are counted here.
set strap_faults {}
set strap_figures {}
foreach layer $power_only_layers {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps 0
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            incr straps
          }
        }
      }
    }
    if {$straps == 0} {
      lappend strap_faults "no $net_name strap on $layer"
    }
    lappend strap_figures "$net_name $straps on $layer"
  }
}
verdict straps [expr {[llength $strap_faults] == 0}] \
  [expr {[llength $strap_faults] ? [join $strap_faults "; "] : [join $strap_figures ", "]}]

# scan chains
# The report lists each chain from scan input to scan output. Between flops only buffers and inverters may
# sit, and every flop of a chain must trace its clock to the chain's clock port.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The source of a net through buffers and inverters: a port name, a pin, or empty
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return {}
}

# The clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_port_of {net} {
  set seen {}
  while {![dict exists $::clock_root $net]} {
    lappend seen $net
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
      set root [lindex $driver 1]
      break
    }
    if {$driver eq ""} {
      set root ""
      break
    }
    set inst [[lindex $driver 1] getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL" && [is_repeater $inst]} {
      set clock_input [lindex [signal_inputs $inst] 0]
    }
    if {$clock_input eq "NULL" || [llength $seen] > 64} {
      set root ""
      break
    }
    set net [$clock_input getNet]
  }
  if {![info exists root]} {
    set root [dict get $::clock_root $net]
  }
  foreach visited $seen {
    dict set ::clock_root $visited $root
  }
  return $root
}

set clock_root [dict create]
set scan_faults {}
set report_path $build_dir/reports/scan_chains.txt
set chains {}
if {![file exists $report_path]} {
  lappend scan_faults "$report_path does not exist"
} else {
  set report [open $report_path]
  while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      lappend chains $index
      set chain_clock($index) $clock
      set chain_length($index) $length
      set chain_flops($index) {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains] > 0} {
      lappend chain_flops([lindex $chains end]) $name
    } elseif {[string trim $line] ne ""} {
      lappend scan_faults "report line not understood: $line"
    }
  }
  close $report
}

set wanted_chains {}
for {set index 0} {$index < 17} {incr index} {
  lappend wanted_chains $index
}
if {[file exists $report_path] && $chains ne $wanted_chains} {
  lappend scan_faults "chains [join $chains { }] listed, 0 to 16 wanted"
}

array set chain_of {}
foreach index $chains {
  set wanted_clock [expr {$index < 16 ? "core_clk" : "fabric_clk"}]
  if {$chain_clock($index) ne $wanted_clock} {
    lappend scan_faults "chain $index is on $chain_clock($index), $wanted_clock wanted"
  }
  if {$chain_length($index) != [llength $chain_flops($index)]} {
    lappend scan_faults "chain $index gives length $chain_length($index) and lists [llength $chain_flops($index)] flops"
  }
  set previous [list port "scan_in\[$index\]"]
  foreach name $chain_flops($index) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend scan_faults "chain $index lists $name, which the database lacks"
      set previous {}
      continue
    }
    if {[info exists chain_of($name)]} {
      lappend scan_faults "$name is on chains $chain_of($name) and $index"
    }
    set chain_of($name) $index
    if {![string match $scan_master_pattern [[$inst getMaster] getName]]} {
      lappend scan_faults "$name on chain $index is [[$inst getMaster] getName]"
      set previous {}
      continue
    }
    set clock [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$clock ne $chain_clock($index)} {
      lappend scan_faults "$name on chain $index is clocked from '$clock'"
    }
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source ne $previous} {
      lappend scan_faults "chain $index broken at $name/SI"
    }
    set previous [list pin [$inst findITerm QN]]
  }
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if {$output_port eq "NULL" || [source_of [$output_port getNet]] ne $previous} {
    lappend scan_faults "chain $index does not reach scan_out\[$index\]"
  }
}

# Spare flops stay off the chains until an ECO splices one in.
set scan_flops 0
set spare_flops 0
set spliced_spares 0
foreach inst [$block getInsts] {
  if {[string match $scan_master_pattern [[$inst getMaster] getName]] && [string match $spare_prefix* [$inst getName]]} {
    if {[info exists chain_of([$inst getName])]} {
      incr spliced_spares
    } else {
      incr spare_flops
    }
  } elseif {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![info exists chain_of([$inst getName])]} {
      lappend scan_faults "[$inst getName] is on no chain"
    }
  }
}

set lengths {}
foreach index $chains {
  lappend lengths [llength $chain_flops($index)]
}
set core_lengths [lsort -integer [lrange $lengths 0 15]]
verdict scan [expr {[llength $chains] > 0 && [llength $scan_faults] == 0}] \
  [expr {[llength $scan_faults] ? "[llength $scan_faults] faults: [join [lrange $scan_faults 0 9] {; }]" : \
    "[llength $chains] chains of [lindex $core_lengths 0] to [lindex $core_lengths end] core flops and [lindex $lengths 16] fabric flops, $scan_flops scan flops each on one chain, each SI driven by the QN before it, $spare_flops spare flops off the chains[expr {$spliced_spares ? " and $spliced_spares spliced in" : ""}]"}]

puts "FINAL CHECKS [expr {$failed ? {FAIL} : {PASS}}]"
exit [expr {$failed > 0}]
