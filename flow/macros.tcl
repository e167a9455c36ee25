# Bank macros in two rows, keep-outs, row cuts and taps
source flow/settings.tcl
load_stage $build_dir/2_1_floorplan.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# macros by bank
# The bank number is taken from the first path element that names a bank (u_bank3, g_bank[3].u_bank, ...).
array unset bank_macro
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  if {![regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> bank]} {
    error "macro [$inst getName] names no bank"
  }
  if {[info exists bank_macro($bank,$master)]} {
    error "bank $bank has two $master macros"
  }
  set bank_macro($bank,$master) $inst
}
for {set bank 0} {$bank < 8} {incr bank} {
  foreach master $macro_masters {
    if {![info exists bank_macro($bank,$master)]} {
      error "bank $bank has no $master"
    }
  }
}

# columns
# Banks 0 to 3 form the north row and 4 to 7 the south row, bank b + 4 under bank b. Two bank columns
# stand on each side of the spine, back to back with a small gap.
set tag_master [lindex $macro_masters 0]
set sharer_master [lindex $macro_masters 1]
set tag_width [expr {double([[$bank_macro(0,$tag_master) getMaster] getWidth]) / $dbu}]
set sharer_width [expr {double([[$bank_macro(0,$sharer_master) getMaster] getWidth]) / $dbu}]
set bank_width [expr {$tag_width + $bank_channel + $sharer_width}]
set spine_width [expr {$core_ux - $core_lx - $west_strip - $east_strip - 4 * $bank_width - 2 * $pair_gap}]
if {$spine_width < $spine_min_width} {
  error [format "spine is %.2f um wide, less than %.2f" $spine_width $spine_min_width]
}
set column_x [list \
  [expr {$core_lx + $west_strip}] \
  [expr {$core_lx + $west_strip + $bank_width + $pair_gap}] \
  [expr {$core_lx + $west_strip + 2 * $bank_width + $pair_gap + $spine_width}] \
  [expr {$core_lx + $west_strip + 3 * $bank_width + 2 * $pair_gap + $spine_width}]]
set spine_lx [expr {[lindex $column_x 1] + $bank_width}]
set spine_ux [lindex $column_x 2]
puts [format "macros: bank %.2f um wide, spine x %.2f to %.2f (%.2f um)" $bank_width $spine_lx $spine_ux $spine_width]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Lower the macro until its first signal pin sits on an M4 track.
proc align_to_m4 {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin_box [$iterm getBBox]
  set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set pitch [expr {round($::m4_pitch * $dbu)}]
  set offset [expr {round($::m4_offset * $dbu)}]
  set shift [expr {($center - $offset) % $pitch}]
  if {$shift != 0} {
    set origin [$inst getOrigin]
    $inst setOrigin [lindex $origin 0] [expr {[lindex $origin 1] - $shift}]
  }
  return $shift
}

foreach row {north south} first_bank {0 4} {
  for {set column 0} {$column < 4} {incr column} {
    set bank [expr {$first_bank + $column}]
    set x [lindex $column_x $column]
    foreach master [list $tag_master $sharer_master] {
      set inst $bank_macro($bank,$master)
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      set orient $macro_orient($row,$master)
      set y [expr {$row eq "north" ? $core_uy - $height : $core_ly}]
      place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $y] \
        -orientation $orient -exact
      set shift [align_to_m4 $inst]
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      puts [format "macros: bank %d %-16s %-5s at %8.3f %8.3f (lowered %d dbu)" $bank $master $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $shift]
      set x [expr {$x + $tag_width + $bank_channel}]
    }
  }
}

# keep-outs
# Rows stop 2.16 um short of a macro's sides, which leaves the router room to reach the pins. Each bank
# channel is filled to at most 60%, because the pins of both macros are reached through it.
foreach row {north south} first_bank {0 4} {
  for {set column 0} {$column < 4} {incr column} {
    set bank [expr {$first_bank + $column}]
    set tag_box [$bank_macro($bank,$tag_master) getBBox]
    set sharer_box [$bank_macro($bank,$sharer_master) getBBox]
    set channel_ly [expr {double(max([$tag_box yMin], [$sharer_box yMin])) / $dbu}]
    set channel_uy [expr {double(min([$tag_box yMax], [$sharer_box yMax])) / $dbu}]
    create_blockage -region [list [expr {double([$tag_box xMax]) / $dbu}] $channel_ly \
      [expr {double([$sharer_box xMin]) / $dbu}] $channel_uy] -max_density $channel_density
  }
}
# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width [expr {8 * $site_width}]

# regions for the later stages and the floorplan check
set report [open $build_dir/reports/regions.txt w]
puts $report [format "west_strip %.3f %.3f %.3f %.3f" $core_lx $core_ly [lindex $column_x 0] $core_uy]
puts $report [format "spine %.3f %.3f %.3f %.3f" $spine_lx $core_ly $spine_ux $core_uy]
set band_ly 0
set band_uy $core_uy
foreach name [array names bank_macro] {
  set box [$bank_macro($name) getBBox]
  if {[$box yMin] == round($core_ly * $dbu)} {
    set band_ly [expr {max($band_ly, double([$box yMax]) / $dbu)}]
  } else {
    set band_uy [expr {min($band_uy, double([$box yMin]) / $dbu)}]
  }
}
puts $report [format "middle_band %.3f %.3f %.3f %.3f" $core_lx $band_ly $core_ux $band_uy]
for {set column 0} {$column < 4} {incr column} {
  set lx [lindex $column_x $column]
  puts $report [format "bank_column_%d %.3f %.3f %.3f %.3f" $column $lx $core_ly [expr {$lx + $bank_width}] $core_uy]
}
close $report

check_macros
write_db $build_dir/2_2_macros.odb
