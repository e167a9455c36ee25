# Plain flops to scan flops, synchronizer first stages excepted
source flow/settings.tcl
load_stage $build_dir/2_4_pdn.odb 0

set db [ord::get_db]
set block [ord::get_db_block]

# Synchronizer instances by path. Every module instance is its own module in the netlist, named after the
# source module and the instance path (dir_sync$dagupan_dir.u_regfile.u_request_sync).
set netlist [open $build_dir/1_synth.v]
set text [read $netlist]
close $netlist
array unset synchronizer_path
foreach module $synchronizer_modules {
  foreach {match path} [regexp -all -inline "\nmodule \\\\?${module}\\\$${design_name}\\.(\\S+)" $text] {
    set synchronizer_path($path) $module
  }
}
unset text
puts "scan: [array size synchronizer_path] synchronizer instances"

proc hierarchy_of {inst} {
  set name [$inst getName]
  set cut [string last / $name]
  if {$cut < 0} {
    return ""
  }
  return [string map {/ . \\ {}} [string range $name 0 [expr {$cut - 1}]]]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match $::plain_flop_pattern $master] || [string match $::scan_master_pattern $master]}]
}

# True when a flop of the same synchronizer feeds the D pin, through the synchronizer's own gates.
proc fed_by_stage {flop path} {
  set seen {}
  set front [list [[$flop findITerm D] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[hierarchy_of $driver] ne $path} {
        continue
      }
      if {[is_flop $driver]} {
        return 1
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend front [$input getNet]
        }
      }
    }
  }
  return 0
}

# swap
set scan_enable [$block findNet [get_property [get_ports scan_en] name]]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set path [hierarchy_of $inst]
  if {[info exists synchronizer_path($path)] && ![fed_by_stage $inst $path]} {
    lappend kept [$inst getName]
    set first_stage($path) 1
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${suffix}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched after placement, SI reads the flop's own output. That keeps the net
  # local and adds no tie cells, and scan_en low in func keeps it out of every functional path.
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "scan: kept $name"
}
foreach path [array names synchronizer_path] {
  if {![info exists first_stage($path)]} {
    error "synchronizer $path has no first stage"
  }
}

global_connect
check_supplies
write_db $build_dir/2_5_scan.odb
