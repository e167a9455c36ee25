# Base layers of the ECO's starting database against the released digest
# The digest is rebuilt as scripts/base_layers.tcl writes it: every instance's name, master, place and
# orientation, in name order, hashed as a whole and master by master.
package require sha256
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend lines [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set lines [lsort -index 0 $lines]
array unset by_master
foreach line $lines {
  lappend by_master([lindex $line 1]) $line
}
set rebuilt(all) [list [llength $lines] [sha2::sha256 -hex [join $lines \n]]]
foreach master [array names by_master] {
  set rebuilt($master) [list [llength $by_master($master)] [sha2::sha256 -hex [join $by_master($master) \n]]]
}

# released digest
set digest_file [open $::env(ECO_BASE_DIGEST)]
foreach line [split [read $digest_file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line master count hash
  set released($master) [list $count $hash]
}
close $digest_file

set differences {}
foreach master [lsort -unique [concat [array names rebuilt] [array names released]]] {
  if {![info exists rebuilt($master)] || ![info exists released($master)] || $rebuilt($master) ne $released($master)} {
    lappend differences $master
  }
}
if {[llength $differences] > 0} {
  error "base check: $::env(ECO_BASE_ODB) differs from $::env(ECO_BASE_DIGEST) in [llength $differences] entries,\
    such as [join [lrange $differences 0 4] {, }]"
}
puts "base check: [llength $lines] instances in [array size by_master] masters equal $::env(ECO_BASE_DIGEST)"
