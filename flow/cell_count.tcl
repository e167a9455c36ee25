# Cell count and area by unit of the synthesized netlist
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {}
array set area {}
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  if {$unit eq "u_spine" && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  incr count($unit)
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $cell_area : $cell_area}]
  incr total_count
  set total_area [expr {$total_area + $cell_area}]
}

set report [open $build_dir/reports/cells_by_module.txt w]
puts $report [format "%-32s %8s %10s" unit cells area_um2]
foreach unit [lsort [array names count]] {
  puts $report [format "%-32s %8d %10.1f" $unit $count($unit) $area($unit)]
}
puts $report [format "%-32s %8d %10.1f" total $total_count $total_area]
close $report
