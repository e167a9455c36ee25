# Boxes of the placed design for the layout picture: die, instances by name, pins
source flow/settings.tcl
read_db $build_dir/3_place.odb

set block [ord::get_db_block]
set out [open $build_dir/reports/3_place_boxes.txt w]
set die [$block getDieArea]
puts $out "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [$master getType]}]
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
