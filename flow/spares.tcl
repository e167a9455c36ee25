# Spare-cell clusters, placed and fixed ahead of global placement
# Sourced by flow/place.tcl once the passing-bus block is in place. The plan is in the specification's section on
# spare cells.

# one cluster
# Each cell is given as its name inside the cluster and its master. The mux gate is an AO22 with one of the
# inverters on its select.
set spare_mix {
  {flop   SDFHx1_ASAP7_75t_L}
  {inv0   INVx2_ASAP7_75t_L}
  {inv1   INVx2_ASAP7_75t_L}
  {buf    BUFx2_ASAP7_75t_L}
  {nand2  NAND2x1_ASAP7_75t_L}
  {nor2   NOR2x1_ASAP7_75t_L}
  {aoi21  AOI21x1_ASAP7_75t_L}
  {oai21  OAI21x1_ASAP7_75t_L}
  {xor2   XOR2x1_ASAP7_75t_L}
  {ao22   AO22x1_ASAP7_75t_L}
  {tiehi  TIEHIx1_ASAP7_75t_L}
  {tielo  TIELOx1_ASAP7_75t_L}
}

# cluster sites
# An even grid over the core, and a denser one over the spine and crossbar band and over the register file,
# where late logic changes would land. Each site is the cluster's lower-left corner, moved to the nearest free
# place if a macro, a blockage or a fixed cell is there.
set core_box [$block getCoreArea]
set core_lx [expr {double([$core_box xMin]) / $dbu}]
set core_ly [expr {double([$core_box yMin]) / $dbu}]
set core_ux [expr {double([$core_box xMax]) / $dbu}]
set core_uy [expr {double([$core_box yMax]) / $dbu}]
set spare_sites {}
foreach {area_lx area_ly area_ux area_uy columns rows} [list \
    $core_lx $core_ly $core_ux $core_uy 8 6 \
    40.0 80.0 185.0 132.0 4 4 \
    60.0 56.0 136.0 77.0 3 2] {
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend spare_sites [list \
        [expr {$area_lx + ($column + 0.5) * ($area_ux - $area_lx) / $columns}] \
        [expr {$area_ly + ($row + 0.5) * ($area_uy - $area_ly) / $rows}]]
    }
  }
}

# rows by height, and what already takes room in them
array unset spare_rows
foreach row [$block getRows] {
  lappend spare_rows([[$row getBBox] yMin]) $row
}
set spare_row_ys [lsort -integer [array names spare_rows]]
set row_pitch [expr {round($row_height * $dbu)}]

array unset spare_taken
proc spare_take {lx ly ux uy} {
  foreach y $::spare_row_ys {
    if {$y + $::row_pitch > $ly && $y < $uy} {
      lappend ::spare_taken($y) [list $lx $ux]
    }
  }
}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    spare_take [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  } elseif {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# True when the span lies on one row segment and clear of everything taken.
proc spare_fits {y lx ux} {
  if {![info exists ::spare_rows($y)]} {
    return 0
  }
  set on_row 0
  foreach row $::spare_rows($y) {
    set box [$row getBBox]
    if {[$box xMin] <= $lx && [$box xMax] >= $ux} {
      set on_row 1
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach span [expr {[info exists ::spare_taken($y)] ? $::spare_taken($y) : {}}] {
    if {$lx < [lindex $span 1] && $ux > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Cells go in two rows, the flop and the first few gates in the lower one, the rest above.
set spare_split 5
set spare_width(0) 0
set spare_width(1) 0
set index 0
foreach entry $spare_mix {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    error "spare master [lindex $entry 1] not found"
  }
  incr spare_width([expr {$index >= $spare_split}]) [$master getWidth]
  incr index
}
set spare_span [expr {max($spare_width(0), $spare_width(1)) + 2 * $site}]

# Search rows outward from the site, and within a row outward in x, for a place for both rows of the cluster.
proc spare_place_site {x y} {
  set x0 [expr {round($x * $::dbu)}]
  set y0 [expr {round($y * $::dbu)}]
  set nearby {}
  foreach row_y $::spare_row_ys {
    set dy [expr {abs($row_y - $y0)}]
    if {$dy <= 40 * $::dbu && [info exists ::spare_rows([expr {$row_y + $::row_pitch}])]} {
      lappend nearby [list $dy $row_y]
    }
  }
  set best {}
  foreach entry [lsort -integer -index 0 $nearby] {
    lassign $entry dy row_y
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set above [expr {$row_y + $::row_pitch}]
    set row_lx [[[lindex $::spare_rows($row_y) 0] getBBox] xMin]
    for {set step 0} {$step < 4000} {incr step} {
      set dx [expr {$step * $::site}]
      if {$best ne "" && $dx + $dy >= [lindex $best 0]} {
        break
      }
      set found 0
      foreach sign {1 -1} {
        set lx [expr {$x0 + $sign * $dx}]
        set lx [expr {$lx - ($lx - $row_lx) % $::site}]
        set ux [expr {$lx + $::spare_span}]
        if {[spare_fits $row_y $lx $ux] && [spare_fits $above $lx $ux]} {
          set best [list [expr {$dx + $dy}] $lx $row_y]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq ""} {
    error [format "no room for a spare cluster near (%.1f, %.1f)" $x $y]
  }
  return [lrange $best 1 2]
}

# clusters
set spare_clock [[$block findBTerm core_clk] getNet]
set spare_cells {}
set cluster 0
foreach site_xy $spare_sites {
  lassign [spare_place_site {*}$site_xy] lx ly
  set name [format "%s%02d" $spare_prefix $cluster]

  # placement, one site from each edge
  set spare_x(0) [expr {$lx + $site}]
  set spare_x(1) [expr {$lx + $site}]
  set index 0
  set cells [dict create]
  foreach entry $spare_mix {
    lassign $entry cell master_name
    set master [[ord::get_db] findMaster $master_name]
    set level [expr {$index >= $spare_split}]
    set y [expr {$ly + $level * $row_pitch}]
    set inst [odb::dbInst_create $block $master ${name}_$cell]
    $inst setOrient [[lindex $spare_rows($y) 0] getOrient]
    $inst setLocation $spare_x($level) $y
    $inst setPlacementStatus FIRM
    incr spare_x($level) [$master getWidth]
    dict set cells $cell $inst
    lappend spare_cells $inst
    incr index
  }
  spare_take $lx $ly [expr {$lx + $spare_span}] [expr {$ly + 2 * $row_pitch}]

  # Every gate input and the flop's D, SI and SE hang on the tie-low cell, so that an ECO cuts a pin free
  # with metal alone. The tie-high cell is left unloaded for the ECO.
  set low [odb::dbNet_create $block ${name}_low]
  [[dict get $cells tielo] findITerm L] connect $low
  dict for {cell inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $low
      }
    }
  }
  [[dict get $cells flop] findITerm CLK] connect $spare_clock

  incr cluster
}

# Supplies go on first, since global_connect skips a dont-touch cell. The flop stays free: a dont-touch sink stops
# the clock tree builder.
global_connect
foreach inst $spare_cells {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: [llength $spare_cells] cells in $cluster clusters"
