# Timing-driven placement at the slow corner, electrical repair, legalization and setup repair
source flow/settings.tcl
load_stage $build_dir/2_5_scan.odb
check_constrained func

# Both modes hold scan_en and scan_mode by case analysis, and the resizer leaves a constant net alone. They switch
# on the tester, so they go free for this stage to get port buffers and a buffer tree to every flop, and the case
# analysis is put back for the checks at the end.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
source $platform_dir/setRC.tcl
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
set_global_routing_layer_adjustment ${signal_min_layer}-${signal_max_layer} 0.25
set_thread_count $num_threads

# Repair takes the same cells as synthesis, and the scan flops keep the drive that the swap gave them. SLVT
# waits for setup repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $slvt_pattern

# Synthesis buffers go, so that repair sizes the nets from the placement.
remove_buffers
buffer_ports
global_connect

# passing-bus register row
# Each bit's input buffer, flop, inverter and output buffer are placed in a row block across the middle band
# under the east bank columns, whose pins are in bit order, so the bus drops from its pins onto its own row and
# keeps off the spine. Bits go up a column of pass_rows rows, and columns go east in bit order. The cells stay
# firm through global placement and are then released, so that repair and legalization move them only locally.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [open $build_dir/reports/regions.txt]
while {[gets $regions line] >= 0} {
  set region([lindex $line 0]) [lrange $line 1 end]
}
close $regions
lassign $region(middle_band) band_lx band_ly band_ux band_uy
set pass_lx [lindex $region(bank_column_2) 0]
set pass_ux [lindex $region(bank_column_3) 2]
set core_ly [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pass_ly [expr {$core_ly + round((($band_ly + $band_uy - $pass_rows * $row_height) / 2 - $core_ly) / $row_height) * $row_height}]

# The cell on a net that is fed by the given instance
proc next_cell {net from} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $from} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] feeds no cell"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# rows of the block, each with its occupied spans
set site [expr {round($site_width * $dbu)}]
set pass_row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {double([$box yMin]) / $dbu}]
  if {$row_y >= $pass_ly - 0.001 && $row_y < $pass_ly + $pass_rows * $row_height - 0.001 &&
      [$box xMin] <= round($pass_lx * $dbu) && [$box xMax] >= round($pass_ux * $dbu)} {
    lappend pass_row_list [list [$box yMin] $row]
  }
}
set pass_row_list [lsort -integer -index 0 $pass_row_list]
if {[llength $pass_row_list] != $pass_rows} {
  error "passing bus block has [llength $pass_row_list] whole rows, wants $pass_rows"
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $pass_row_list {
    if {[$box yMin] == [lindex $entry 0]} {
      lappend occupied([lindex $entry 0]) [list [$box xMin] [$box xMax]]
    }
  }
}

# Place a cell at the first free site at or east of x in a row, and return the x after it.
proc place_in_row {inst row x} {
  set y [[$row getBBox] yMin]
  set width [[$inst getMaster] getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[info exists ::occupied($y)] ? $::occupied($y) : {}}] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[lindex $span 1] + (($::site - ([lindex $span 1] - [[$row getBBox] xMin]) % $::site) % $::site)}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::pass_cells $inst
  lappend ::occupied($y) [list $x [expr {$x + $width}]]
  return [expr {$x + $width}]
}

# A passing-bus bit has no logic between its port and its register, so its hold at FF comes from the port buffer
# alone. The input delay counts from the mean arrival, so a register clocked at the mean misses by its hold time and
# the hold uncertainty and margins, and in run speed-2 about 690 of the 2,560 hold buffer chains served these
# 576 paths. The port buffer beside the register is therefore a delay cell, which gives 34 to 41 ps at FF and
# costs setup nothing that matters here (296 ps of slack at placement in speed-1). It is kept as it is.
set pass_input_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set pass_cells {}
set pass_width [llength [get_ports pass_in*]]
set columns [expr {($pass_width + $pass_rows - 1) / $pass_rows}]
set pitch [expr {($pass_ux - $pass_lx) / $columns}]
for {set bit 0} {$bit < $pass_width} {incr bit} {
  set column [expr {$bit / $pass_rows}]
  set row [lindex $pass_row_list [expr {$bit % $pass_rows}] 1]
  set row_lx [[$row getBBox] xMin]
  set x [expr {round(($pass_lx + $column * $pitch) * $dbu)}]
  set x [expr {$x - ($x - $row_lx) % $site}]

  set input_buffer [next_cell [[$block findBTerm "pass_in\[$bit\]"] getNet] NULL]
  $input_buffer swapMaster $pass_input_master
  $input_buffer setDoNotTouch 1
  set flop [next_cell [output_net $input_buffer] $input_buffer]
  set inverter [next_cell [output_net $flop] $flop]
  set output_buffer [next_cell [output_net $inverter] $inverter]
  set port [[lindex [[output_net $output_buffer] getBTerms] 0] getName]
  if {$port ne "pass_out\[$bit\]"} {
    error "pass_in\[$bit\] reaches $port"
  }
  foreach inst [list $input_buffer $flop $inverter $output_buffer] {
    set x [place_in_row $inst $row $x]
  }
  if {$x > round($pass_ux * $dbu)} {
    error "passing bus bit $bit runs past the block"
  }
}
puts [format "place: passing bus in %d columns of %d rows, x %.2f to %.2f, y %.2f to %.2f" $columns $pass_rows \
  $pass_lx $pass_ux $pass_ly [expr {$pass_ly + $pass_rows * $row_height}]]

source flow/spares.tcl

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $pass_cells {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/3_1_global.odb

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
# The legalizer takes a density limit for a full blockage, so the channel limits turn soft once the global
# placement that honours them is done.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
detailed_placement
optimize_mirroring

# setup repair
# The repair goes first, then SLVT on the paths that it leaves failing, then the repair again for what is left.
unset_dont_use $slvt_pattern
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
slvt_on_failing_paths 12 placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt_count
  }
}
puts [format "place: %d of %d cells SLVT (%.1f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
if {$slvt_count > $slvt_max_share * $cell_count} {
  error "more than [expr {round(100 * $slvt_max_share)}]% of the cells are SLVT"
}

# The spare cells must still stand where they were put.
foreach inst $spare_cells {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "spare [$inst getName] is no longer fixed"
  }
}

# checks that CI holds the flow to
set_case_analysis 0 $test_ports
global_connect
check_supplies
check_macros
check_constrained func

write_db $build_dir/3_place.odb
