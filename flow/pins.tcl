# Pins by interface and edge, in bit order
source flow/settings.tcl
load_stage $build_dir/2_2_macros.odb 0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Regions from the macro stage: bank columns and the middle band.
set regions [open $build_dir/reports/regions.txt]
while {[gets $regions line] >= 0} {
  set region([lindex $line 0]) [lrange $line 1 end]
}
close $regions

# Bus bits in order, scalars as they are.
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

# Spread pins evenly from one end of a span to the other, each on a track of its layer. Layers take
# turns, so neighbours on one layer stand two steps apart.
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set pitch [expr {double([$layer getPitch]) / $dbu}]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$edge in {north south}} {
      set offset [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
    } else {
      set offset [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set depth [expr {8 * $width}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list $depth $width] }
      east  { set location [list $::die_ux $along]; set size [list $depth $width] }
      north { set location [list $along $::die_uy]; set size [list $width $depth] }
      south { set location [list $along 0]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west: request, response and snoop ports, port 0 at the north end, snoop in the middle next to the band
set west_groups {}
foreach port {0 1} {
  lappend west_groups [concat [bits req${port}_valid] [bits req${port}_ready] [bits req${port}_data*]]
  lappend west_groups [concat [bits rsp${port}_valid] [bits rsp${port}_ready] [bits rsp${port}_data*]]
}
lappend west_groups [concat [bits snp_valid] [bits snp_ready] [bits snp_data*]]
foreach port {2 3} {
  lappend west_groups [concat [bits req${port}_valid] [bits req${port}_ready] [bits req${port}_data*]]
  lappend west_groups [concat [bits rsp${port}_valid] [bits rsp${port}_ready] [bits rsp${port}_data*]]
}
set west_names [lreverse [concat {*}$west_groups]]
spread_pins $west_names west 1.0 [expr {$die_uy - 1.0}] {M4}

# east: memory controller link at the east end of the middle band
set east_names [concat [bits mc_req_valid] [bits mc_req_data*] [bits mc_req_credit] \
  [bits mc_rsp_valid] [bits mc_rsp_data*]]
lassign $region(middle_band) band_lx band_ly band_ux band_uy
set band_middle [expr {($band_ly + $band_uy) / 2}]
set east_span [expr {[llength $east_names] * 0.192}]
spread_pins [lreverse $east_names] east [expr {$band_middle - $east_span / 2}] \
  [expr {$band_middle + $east_span / 2}] {M4}

# north and south: the passing bus over the two bank columns east of the spine
set pass_from [lindex $region(bank_column_2) 0]
set pass_to [lindex $region(bank_column_3) 2]
spread_pins [bits pass_in*] north $pass_from $pass_to {M5 M7}
spread_pins [bits pass_out*] south $pass_from $pass_to {M5 M7}

# south-west corner: clocks and resets, the AHB-Lite port, then scan
set corner_names [concat [bits core_clk] [bits core_rst_n] [bits fabric_clk] [bits fabric_rst_n] \
  [bits ahb_hsel] [bits ahb_htrans*] [bits ahb_hwrite] [bits ahb_hsize*] [bits ahb_hready] \
  [bits ahb_haddr*] [bits ahb_hwdata*] [bits ahb_hreadyout] [bits ahb_hresp] [bits ahb_hrdata*] \
  [bits scan_en] [bits scan_mode] [bits scan_in*] [bits scan_out*]]
lassign $region(west_strip) strip_lx strip_ly strip_ux strip_uy
spread_pins $corner_names south [expr {$strip_lx + 0.5}] [expr {$strip_ux - 0.5}] {M5 M7}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

write_db $build_dir/2_3_pins.odb
