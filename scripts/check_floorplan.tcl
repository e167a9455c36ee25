# Floorplan and scan targets on a placed database: CHECK_ODB=ODB openroad -exit scripts/check_floorplan.tcl
source flow/settings.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
if {![file exists $odb]} {
  puts "FAIL database: $odb does not exist"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die [$block getDieArea]

# outline
set figures [open $build_dir/reports/outline.txt]
while {[gets $figures line] >= 0} {
  set outline([lindex $line 0]) [lindex $line 1]
}
close $figures
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {($outline(cell_area_um2) + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($start_utilization - $target_utilization) <= 0.01}] \
  [format "%.3f at the start (target %.2f), %.3f now with taps, scan and repair" $start_utilization \
    $target_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
verdict outline [expr {abs($core_width - $outline(core_width_um)) < 0.001 && abs($core_height - $outline(core_height_um)) < 0.001}] \
  [format "core %.3f x %.3f um, floorplan stage %.3f x %.3f" $core_width $core_height \
    $outline(core_width_um) $outline(core_height_um)]
set aspect [expr {$core_width / $core_height}]
set die_aspect [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - [$die yMin])}]
verdict aspect [expr {abs($aspect - $aspect_ratio) <= 0.005 && abs($die_aspect - $aspect_ratio) <= 0.005}] \
  [format "core %.4f, die %.4f (target %.2f)" $aspect $die_aspect $aspect_ratio]

# macros: north row banks 0 to 3, south row banks 4 to 7
set macro_faults {}
set flush_tolerance [expr {$m4_pitch + 0.001}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {bank[^0-9/]*([0-9]+)} $name -> bank]} {
    lappend macro_faults "$name names no bank"
    continue
  }
  set row [expr {$bank < 4 ? "north" : "south"}]
  set box [$inst getBBox]
  if {$row eq "north"} {
    set gap [expr {$core_uy - [um [$box yMax]]}]
  } else {
    set gap [expr {[um [$box yMin]] - $core_ly}]
  }
  if {$gap < 0 || $gap > $flush_tolerance} {
    lappend macro_faults [format "%s is %.3f um from the %s edge" $name $gap $row]
  }
  if {[$inst getOrient] ne $macro_orient($row,$master)} {
    lappend macro_faults "$name is [$inst getOrient], $row row wants $macro_orient($row,$master)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  set offset [expr {[$box xMin] - [$core xMin]}]
  if {$offset % round($site_width * $dbu) != 0} {
    lappend macro_faults "$name is off the site grid"
  }
  set bank_box($bank,$master) $box
}
foreach name [array names bank_box] {
  lassign [split $name ,] bank master
  if {$master ne [lindex $macro_masters 0]} {
    continue
  }
  set sharer [lindex $macro_masters 1]
  if {![info exists bank_box($bank,$sharer)]} {
    lappend macro_faults "bank $bank has no $sharer"
  } elseif {[$bank_box($bank,$sharer) xMin] <= [$bank_box($name) xMax]} {
    lappend macro_faults "bank $bank has its sharer macro west of its tag macro"
  }
}
verdict macros [expr {[llength $macros] == 16 && [llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "16 macros flush with their edge, oriented to their channel"}]

# keep-outs: no row and no cell within the halo, and a density limit in each bank channel
set halo_x [expr {round($macro_halo_x * $dbu) - 1}]
set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
set keepout_faults {}
set channel_fills {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_x}]
  set ly [expr {[$box yMin] - $halo_y}]
  set ux [expr {[$box xMax] + $halo_x}]
  set uy [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly} {
      lappend keepout_faults "row [$row getName] inside the halo of [$inst getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_x && [$box xMax] > [$macro_box xMin] - $halo_x &&
        [$box yMin] < [$macro_box yMax] + $halo_y && [$box yMax] > [$macro_box yMin] - $halo_y} {
      lappend keepout_faults "[$inst getName] inside the halo of [$macro getName]"
      break
    }
  }
}
foreach name [array names bank_box] {
  lassign [split $name ,] bank master
  set sharer [lindex $macro_masters 1]
  if {$master ne [lindex $macro_masters 0] || ![info exists bank_box($bank,$sharer)]} {
    continue
  }
  set channel_lx [$bank_box($name) xMax]
  set channel_ux [$bank_box($bank,$sharer) xMin]
  set limited 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMin] <= $channel_lx && [$blockage_box xMax] >= $channel_ux &&
        [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $channel_density} {
      set limited 1
    }
  }
  if {!$limited} {
    lappend keepout_faults "bank $bank channel has no density limit"
  }

  # fill of the channel's rows by placed cells
  set channel_ly [expr {max([$bank_box($name) yMin], [$bank_box($bank,$sharer) yMin])}]
  set channel_uy [expr {min([$bank_box($name) yMax], [$bank_box($bank,$sharer) yMax])}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set lx [expr {max([$row_box xMin], $channel_lx)}]
    set ux [expr {min([$row_box xMax], $channel_ux)}]
    if {$ux > $lx && [$row_box yMin] >= $channel_ly && [$row_box yMax] <= $channel_uy} {
      set row_area [expr {$row_area + [um [expr {$ux - $lx}]] * [um [$row_box dy]]}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $channel_lx && [$box xMax] <= $channel_ux && [$box yMin] >= $channel_ly &&
        [$box yMax] <= $channel_uy && [[$inst getMaster] getType] eq "CORE"} {
      set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  set fill [expr {$row_area > 0 ? 100.0 * $used / $row_area : 0}]
  lappend channel_fills [format "%d:%.0f%%" $bank $fill]
  if {$fill > $channel_density} {
    lappend keepout_faults [format "bank %d channel rows %.0f%% full" $bank $fill]
  }
}
verdict keepouts [expr {[llength $keepout_faults] == 0}] \
  [expr {[llength $keepout_faults] ? [join [lrange $keepout_faults 0 9] "; "] : "halo $macro_halo_x x $macro_halo_y um around every macro, channel rows filled [join [lsort $channel_fills] { }] (at most $channel_density%)"}]

# pins: edge, layer, and the passing bus over the east bank columns
set pass_lx 1e9
set pass_ux -1e9
foreach name [array names bank_box] {
  lassign [split $name ,] bank master
  if {$bank in {2 3 6 7}} {
    set pass_lx [expr {min($pass_lx, [um [$bank_box($name) xMin]])}]
    set pass_ux [expr {max($pass_ux, [um [$bank_box($name) xMax]])}]
  }
}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set wanted ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_faults "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge ""
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {$edge ne $wanted} {
        lappend pin_faults "$name on the [expr {$edge eq {} ? {inside} : $edge}] edge, wants $wanted"
      }
      if {$layer ni {M4 M5 M6 M7}} {
        lappend pin_faults "$name on $layer"
      }
      set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[string match pass_* $name] && ($center < $pass_lx || $center > $pass_ux)} {
        lappend pin_faults [format "%s at x %.3f, not over banks 2, 3, 6 and 7" $name $center]
      }
    }
  }
}
verdict pins [expr {$pin_count > 0 && [llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults: [join [lrange $pin_faults 0 9] {; }]" : "$pin_count pins on their edges on M4 to M7"}]

# layers: signals up to M7, M8 and M9 only for supply
set layer_faults {}
if {$signal_max_layer ne "M7" || $power_only_layers ne {M8 M9}} {
  lappend layer_faults "settings give signals up to $signal_max_layer and power-only layers $power_only_layers"
}
set top_signal [[$tech findLayer $signal_max_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $top_signal} {
      lappend layer_faults "signal [$net getName] on [$layer getName]"
      break
    }
  }
}
foreach layer_name $power_only_layers {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          incr straps
        }
      }
    }
  }
  if {$straps == 0} {
    lappend layer_faults "no supply straps on $layer_name"
  }
}
verdict layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 9] "; "] : "signals on M1 to $signal_max_layer, supply straps on [join $power_only_layers { and }]"}]

# scan: every flop a scan flop but the synchronizers' first stages
set netlist [open $build_dir/1_synth.v]
set text [read $netlist]
close $netlist
set synchronizers {}
foreach module $synchronizer_modules {
  foreach {match path} [regexp -all -inline "\nmodule \\\\?${module}\\\$${design_name}\\.(\\S+)" $text] {
    lappend synchronizers $path
  }
}
unset text
set scan_count 0
set scan_faults {}
set plain_by_synchronizer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $scan_master_pattern $master]} {
    incr scan_count
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend scan_faults "[$inst getName]/$pin unconnected"
      }
    }
  } elseif {[string match $plain_flop_pattern $master] || [string match {DFF*} $master]} {
    set name [$inst getName]
    set path [string map {/ . \\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$path ni $synchronizers} {
      lappend scan_faults "$name is $master"
    } else {
      dict incr plain_by_synchronizer $path
    }
  }
}
dict for {path count} $plain_by_synchronizer {
  if {$count > 1} {
    lappend scan_faults "synchronizer $path keeps $count plain flops"
  }
}
verdict scan [expr {$scan_count > 0 && [llength $scan_faults] == 0}] \
  [expr {[llength $scan_faults] ? "[llength $scan_faults] faults: [join [lrange $scan_faults 0 9] {; }]" : "$scan_count scan flops, [dict size $plain_by_synchronizer] synchronizer first stages plain"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
