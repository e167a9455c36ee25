# Halt on error by spare cells and metal alone, on the routed database of release 1.3
source flow/settings.tcl

# The route stage loads the database itself and sources this script inside an incremental global route.
if {[ord::get_db_block] eq "NULL"} {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(ECO_BASE_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instances before the change
proc instance_lines {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    lappend lines [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return [lsort -index 0 $lines]
}
set instances_before [instance_lines]

# registers by name
# Register names survive synthesis and the flow, gate and net names do not. The increment register is packed
# four bits a counter, so the parity count (counter 7) is bits 28 to 31 and bit 0 of the memory count is bit 32.
array unset flops
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match $spare_prefix* [$inst getName]]} {
    set flops([$inst getName]) $inst
  }
}
proc flop {pattern} {
  set found {}
  foreach name [array names ::flops] {
    if {[regexp $pattern $name]} {
      lappend found $::flops($name)
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}
set enable_flop [flop {^u_regfile/enable\M}]
set acknowledge_flop [flop {^u_regfile/bridge_acknowledge\M}]
set write_flop [flop {^u_ahb_slave/bridge_write\M}]
set write_data_flop [flop {^u_ahb_slave/bridge_write_data\\\[2\\\]}]
set error_flops {}
foreach bit {28 29 30 31 32} {
  lappend error_flops [flop "^u_regfile/increment\\\\\\\[$bit\\\\\\\]"]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set read_flop($bit) [flop "^u_regfile/bridge_read_data\\\\\\\[$bit\\\\\\\]"]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set address_flop($bit) [flop "^u_ahb_slave/bridge_address\\\\\\\[$bit\\\\\\\]"]
}
set sync_flops [lmap name [array names flops -glob u_regfile/u_request_sync/*] {set flops($name)}]

proc pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets in the fan-in of some pins through gates, nearest first, each with its level
proc fanin {iterms depth} {
  set level_of [dict create]
  set front [lmap iterm $iterms {$iterm getNet}]
  for {set level 1} {$level <= $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $level_of $net]} {
        continue
      }
      dict set level_of $net $level
      set source [driver $net]
      if {$source eq "" || [[[$source getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$source getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $level_of
}

# constant propagation
# Each probe sets logic values on some pins with case analysis and reads the simulated value of others (0, 1
# or X). OpenSTA propagates the whole design again for each probe, about two seconds.
set case_pins {}
proc probe {settings pins} {
  foreach case_pin $::case_pins {
    unset_case_analysis $case_pin
  }
  set ::case_pins {}
  foreach {case_pin value} $settings {
    set_case_analysis $value $case_pin
    lappend ::case_pins $case_pin
  }
  return [lmap read_pin $pins {sta::pin_sim_logic_value $read_pin}]
}

# reset
# The reset term of the enable register is the nearest net of its fan-in that alone sets its D pin. Its
# source past buffers and inverters sets the reset of the whole register file.
set enable_d [pin [$enable_flop findITerm D]]
set reset_net ""
dict for {net level} [fanin [list [$enable_flop findITerm D]] 4] {
  set source [driver $net]
  if {$source eq "" || $net eq [[$enable_flop findITerm D] getNet] || [$source getInst] eq $enable_flop} {
    continue
  }
  foreach value {0 1} {
    set enable_reset [probe [list [pin $source] $value] [list $enable_d]]
    if {$enable_reset ne "X"} {
      set reset_net $net
      set reset_active $value
      break
    }
  }
  if {$reset_net ne ""} {
    break
  }
}
if {$reset_net eq ""} {
  error "eco: no reset term found at [$enable_flop getName]/D"
}
set reset_root [driver $reset_net]
set root_active $reset_active
while {[regexp {^(BUF|HB|INV)} [[[$reset_root getInst] getMaster] getName]]} {
  if {[string match INV* [[[$reset_root getInst] getMaster] getName]]} {
    set root_active [expr {!$root_active}]
  }
  set source [driver [[[$reset_root getInst] findITerm A] getNet]]
  if {$source eq ""} {
    break
  }
  set reset_root $source
}
set reset_on [list [pin $reset_root] $root_active]
set reset_off [list [pin $reset_root] [expr {!$root_active}]]
puts "eco: reset term [$reset_net getName] active at $reset_active, from [[$reset_root getInst] getName]"

# A signal is a net and whether the net carries its complement. Every SDFH stores the complement of D at QN,
# so a register whose D pin reads 1 in reset resets to 0 at QN.
set rst_n [list $reset_net $reset_active]
set enable_invert [expr {$enable_reset == 0}]
set error_signals {}
set error_reset [probe $reset_on [lmap inst $error_flops {pin [$inst findITerm D]}]]
foreach inst $error_flops value $error_reset {
  if {$value eq "X"} {
    error "eco: reset does not clear [$inst getName]"
  }
  lappend error_signals [list [[$inst findITerm QN] getNet] [expr {!$value}]]
}

# access and address
# With a request seen, no acknowledge and address 0, the D pins of the read data take the ID word. Each
# register's polarity is found by trying both, with one polarity for the whole address.
set block_id 0x44495230
set read_pins [lmap bit [lsort -integer [array names read_flop]] {pin [$read_flop($bit) findITerm D]}]
proc address_settings {address invert} {
  set settings {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend settings [pin [$::address_flop($bit) findITerm QN]] [expr {(($address >> $bit) & 1) ^ $invert}]
  }
  return $settings
}
set found 0
foreach address_invert {0 1} {
  foreach sync_flop $sync_flops {
    foreach sync_invert {0 1} {
      foreach acknowledge_invert {0 1} {
        set values [probe [concat $reset_off [address_settings 0 $address_invert] \
          [list [pin [$sync_flop findITerm QN]] [expr {!$sync_invert}] \
                [pin [$acknowledge_flop findITerm QN]] $acknowledge_invert]] $read_pins]
        if {"X" in $values} {
          continue
        }
        set word 0
        foreach value $values bit [lsort -integer [array names read_flop]] {
          set word [expr {$word | ($value << $bit)}]
        }
        if {$word == $block_id || $word == (~$block_id & 0xffffffff)} {
          set read_invert [expr {$word != $block_id}]
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {$found} break
  }
  if {$found} break
}
if {!$found} {
  error "eco: the ID word was not found at the read data registers"
}
set request_seen_flop $sync_flop
puts "eco: request seen at [$sync_flop getName], read data D [expr {$read_invert ? "inverted" : "true"}]"

proc access_settings {request acknowledge write} {
  return [list \
    [pin [$::request_seen_flop findITerm QN]] [expr {$request ^ $::sync_invert}] \
    [pin [$::acknowledge_flop findITerm QN]] [expr {$acknowledge ^ $::acknowledge_invert}] \
    [pin [$::write_flop findITerm QN]] $write]
}

# decodes by their values
# Every net near the read data and the enable register is read over the probes below, each an address, the
# request seen, the acknowledge and the write bit. The addresses cover every address bit alone and every low
# word. The write register's polarity is left open, so the control write decode is matched with either.
set candidates [dict merge \
  [fanin [list [$read_flop(0) findITerm D] [$read_flop(2) findITerm D] [$read_flop(4) findITerm D]] 10] \
  [fanin [list [$enable_flop findITerm D] [[flop {^u_regfile/hosts_clean\M}] findITerm D]] 8]]
set candidate_nets {}
set candidate_pins {}
foreach net [lsort -command {apply {{a b} {expr {[dict get $::candidates $a] - [dict get $::candidates $b]}}}} \
    [dict keys $candidates]] {
  set source [driver $net]
  if {$source ne ""} {
    lappend candidate_nets $net
    lappend candidate_pins [pin $source]
  }
}
set probes {}
foreach address {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 0x10 0x20 0x40 0x80 0x100 0x200 0x11 0x101 0x201 0x3ff} {
  lappend probes [list $address 1 0 0]
}
foreach address {0 1 2 3 5 9 0x11 0x81 0x101 0x201} {
  lappend probes [list $address 1 0 1]
}
lappend probes {0 0 0 1} {1 0 0 1} {1 0 0 0} {1 1 1 1} {0 1 1 0}
array unset signature
foreach entry $probes {
  lassign $entry address request acknowledge write
  set values [probe [concat $reset_off [address_settings $address $address_invert] \
    [access_settings $request $acknowledge $write]] $candidate_pins]
  foreach net $candidate_nets value $values {
    append signature($net) $value
  }
}
proc target {rule} {
  set bits ""
  foreach entry $::probes {
    lassign $entry address request acknowledge write
    set access [expr {$request && !$acknowledge}]
    append bits [expr $rule]
  }
  return $bits
}
set target_access [target {$access}]
set target_identity [target {$address == 0}]
set target_control [target {$address == 1}]
set target_write [list [target {$access && $write && $address == 1}] [target {$access && !$write && $address == 1}]]

# A decode is one net, or the AND of two nets of the address alone.
proc find_decode {targets what} {
  foreach net $::candidate_nets {
    foreach target $targets {
      if {$::signature($net) eq $target} {
        return [list [list $net 0]]
      }
      if {$::signature($net) eq [string map {0 1 1 0} $target]} {
        return [list [list $net 1]]
      }
    }
  }
  set address_nets {}
  foreach net $::candidate_nets {
    if {[string first X $::signature($net)] < 0} {
      lappend address_nets $net
    }
  }
  set full [expr {(1 << [llength $::probes]) - 1}]
  foreach target $targets {
    set wanted [expr 0b$target]
    for {set i 0} {$i < [llength $address_nets]} {incr i} {
      set first [lindex $address_nets $i]
      set first_bits [expr 0b$::signature($first)]
      for {set j [expr {$i + 1}]} {$j < [llength $address_nets]} {incr j} {
        set second [lindex $address_nets $j]
        set second_bits [expr 0b$::signature($second)]
        foreach {invert_first invert_second} {0 0 0 1 1 0 1 1} {
          set value [expr {($invert_first ? ~$first_bits & $full : $first_bits) &
                           ($invert_second ? ~$second_bits & $full : $second_bits)}]
          if {$value == $wanted} {
            return [list [list $first $invert_first] [list $second $invert_second]]
          }
        }
      }
    }
  }
  error "eco: no net or pair of nets decodes $what"
}
set access_signal [lindex [find_decode [list $target_access] "the access"] 0]
set control_write [find_decode $target_write "the CONTROL write"]
if {[llength $control_write] != 1} {
  error "eco: the CONTROL write decode is not one net"
}
set control_write [lindex $control_write 0]
set identity_literals [find_decode [list $target_identity] "the ID address"]
set control_literals [find_decode [list $target_control] "the CONTROL address"]
proc signal_name {signals} {
  return [join [lmap signal $signals {string cat [expr {[lindex $signal 1] ? "!" : ""}] [[lindex $signal 0] getName]}] { & }]
}
foreach {what signals} [list access [list $access_signal] "CONTROL write" [list $control_write] \
    "ID address" $identity_literals "CONTROL address" $control_literals] {
  puts "eco: $what from [signal_name $signals]"
}

# Write data bit 2 is held while a request is open: with QN at 1 and the port at the value that QN holds, D is
# the same whether the register loads or not.
set data_d [pin [$write_data_flop findITerm D]]
set data_qn [pin [$write_data_flop findITerm QN]]
set data_port [get_ports {ahb_hwdata[2]}]
if {[probe [list $data_qn 1 $data_port 0] [list $data_d]] eq "0"} {
  set data_invert 1
} elseif {[probe [list $data_qn 1 $data_port 1] [list $data_d]] eq "0"} {
  set data_invert 0
} else {
  error "eco: polarity of [$write_data_flop getName] not found"
}
probe {} {}

# spare cells
# A cell is free while its output is open and its inputs hang on its cluster's tie-low net. A two-input NAND can
# also be an AOI21 with B left low or an OAI21 with A2 left low.
array unset spare_free
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> cluster cell]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" &&
        ($net eq "NULL" || [$net getName] ne "${spare_prefix}${cluster}_low")} {
      set free 0
    }
  }
  if {$free} {
    set spare_free([$inst getName]) $inst
  }
}
set spare_ways {
  nand {{nand2 {A B}} {aoi21 {A1 A2}} {oai21 {A1 B}}}
  nor  {{nor2 {A B}}}
  inv  {{inv0 {A}} {inv1 {A}}}
  mux  {{ao22 {A1 A2 B1 B2}}}
  flop {{flop {}}}
  buf  {{buf {A}}}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The free spare for a function nearest a point, first way first on a tie
proc nearest_spare {function point} {
  set best ""
  foreach way [dict get $::spare_ways $function] {
    lassign $way cell pins
    foreach name [array names ::spare_free "*_$cell"] {
      set gap [distance $point [center $::spare_free($name)]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $::spare_free($name) $pins]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare for $function"
  }
  set inst [lindex $best 1]
  unset ::spare_free([$inst getName])
  $inst setDoNotTouch 0
  return [lrange $best 1 2]
}

set touched_nets {}
set created_nets {}
set spare_uses {}
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::created_nets $net
  return $net
}

# A gate made of the free spare nearest the drivers of its inputs
proc spare_gate {function inputs name} {
  set xs [lmap net $inputs {lindex [center [[driver $net] getInst]] 0}]
  set ys [lmap net $inputs {lindex [center [[driver $net] getInst]] 1}]
  set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lassign [nearest_spare $function $point] inst pins
  foreach pin_name $pins net $inputs {
    connect [$inst findITerm $pin_name] $net
  }
  set output [new_net $name]
  connect [$inst findITerm Y] $output
  lappend ::spare_uses [list [$inst getName] [[$inst getMaster] getName] "$function on [join $pins { }], $name"]
  return $output
}

# logic on signals
proc signal_not {signal} {
  return [list [lindex $signal 0] [expr {![lindex $signal 1]}]]
}

proc complement_net {signal name} {
  if {[lindex $signal 1]} {
    return [lindex $signal 0]
  }
  return [spare_gate inv [list [lindex $signal 0]] $name]
}

proc signal_and {name a b} {
  if {![lindex $a 1] && ![lindex $b 1]} {
    return [list [spare_gate nand [list [lindex $a 0] [lindex $b 0]] $name] 1]
  }
  set inputs [list [complement_net $a ${name}_a] [complement_net $b ${name}_b]]
  return [list [spare_gate nor $inputs $name] 0]
}

proc signal_or {name a b} {
  if {![lindex $a 1] && ![lindex $b 1]} {
    return [list [spare_gate nor [list [lindex $a 0] [lindex $b 0]] $name] 1]
  }
  set inputs [list [complement_net $a ${name}_a] [complement_net $b ${name}_b]]
  return [list [spare_gate nand $inputs $name] 0]
}

proc signal_mux {name select one zero} {
  if {[lindex $one 1] != [lindex $zero 1]} {
    set zero [list [spare_gate inv [list [lindex $zero 0]] ${name}_zero] [lindex $one 1]]
  }
  set select_inverted [spare_gate inv [list [lindex $select 0]] ${name}_select]
  if {[lindex $select 1]} {
    set inputs [list $select_inverted [lindex $one 0] [lindex $select 0] [lindex $zero 0]]
  } else {
    set inputs [list [lindex $select 0] [lindex $one 0] $select_inverted [lindex $zero 0]]
  }
  return [list [spare_gate mux $inputs $name] [lindex $one 1]]
}

proc signal_drive {iterm signal invert name} {
  set net [lindex $signal 0]
  if {[lindex $signal 1] != $invert} {
    set net [spare_gate inv [list $net] $name]
  }
  connect $iterm $net
}

proc literals_and {name literals} {
  set result [lindex $literals 0]
  if {[llength $literals] == 2} {
    set result [signal_and $name $result [lindex $literals 1]]
  }
  return $result
}

# Release 1.3 reads no write data bit 2, so its register's QN may be open.
if {[[$write_data_flop findITerm QN] getNet] eq "NULL"} {
  connect [$write_data_flop findITerm QN] [new_net eco_write_data_2]
}
set write_data [list [[$write_data_flop findITerm QN] getNet] $data_invert]

# halt register
# The spare flop nearest the enable register holds the halt bit. It stores the complement of whatever reaches
# D, so D takes the polarity that leaves the halt bit at QN with the write data's polarity, and the mux then
# needs no inverter on its data.
lassign [nearest_spare flop [center $enable_flop]] halt_flop
set halt_qn [new_net eco_halt_on_error]
connect [$halt_flop findITerm QN] $halt_qn
set halt [list $halt_qn [lindex $write_data 1]]
set halt_next [signal_mux eco_halt_next $control_write $write_data $halt]
set halt_load [signal_and eco_halt_load $rst_n $halt_next]
signal_drive [$halt_flop findITerm D] $halt_load [expr {![lindex $write_data 1]}] eco_halt_load_d
lappend spare_uses [list [$halt_flop getName] [[$halt_flop getMaster] getName] "flop, halt_on_error"]

# error counted and the clear of the enable bit
# The clear takes the halt register's load, which is halt_next out of reset and 0 in reset, where the old D
# sets the enable bit anyway.
set parity_low [signal_or eco_parity_error_low [lindex $error_signals 0] [lindex $error_signals 1]]
set parity_high [signal_or eco_parity_error_high [lindex $error_signals 2] [lindex $error_signals 3]]
set parity_error [signal_or eco_parity_error $parity_low $parity_high]
set error_counted [signal_or eco_error_counted $parity_error [lindex $error_signals 4]]
set enable_clear [signal_and eco_enable_clear $halt_load $error_counted]
set enable_d_pin [$enable_flop findITerm D]
set enable_old [list [$enable_d_pin getNet] $enable_invert]
set enable_next [signal_and eco_enable_next $enable_old [signal_not $enable_clear]]
signal_drive $enable_d_pin $enable_next $enable_invert eco_enable_next_d

# read data
# A register access loads the read data, so each new term is the access AND its address decode, ORed into the
# old D.
proc read_term {bit term name} {
  set d_pin [$::read_flop($bit) findITerm D]
  set old [list [$d_pin getNet] $::read_invert]
  signal_drive $d_pin [signal_or ${name} $old $term] $::read_invert ${name}_d
}
set identity_read [signal_and eco_identity_read $access_signal [literals_and eco_identity_select $identity_literals]]
read_term 0 $identity_read eco_read_data_0
set control_read [signal_and eco_control_read $access_signal [literals_and eco_control_select $control_literals]]
read_term 2 [signal_and eco_halt_read $control_read $halt] eco_read_data_2

# scan chain
# The halt flop joins the core chain link that it lengthens least. It takes the net that fed the next flop's
# SI, hold buffers included, and its QN feeds that SI. Walking back from that net through buffers and inverters
# must reach the previous flop of the chain list.
set chain_lines [split [string trimright [read [open $::env(ECO_BASE_CHAINS)]] \n] \n]
set best ""
set chain ""
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  set line [lindex $chain_lines $index]
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock]} {
    set previous ""
    continue
  }
  set name [string trim $line]
  if {$clock ne "core_clk" || $name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: chain $chain lists $name, which is not in the database"
  }
  if {$previous ne ""} {
    set link [[$inst findITerm SI] getNet]
    set from [center [[driver $link] getInst]]
    set gap [expr {[distance $from [center $halt_flop]] + [distance [center $halt_flop] [center $inst]] -
                   [distance $from [center $inst]]}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $chain $index $previous $inst]
    }
  }
  set previous $inst
}
lassign $best added_length splice_chain splice_index previous_flop next_flop
set link [[$next_flop findITerm SI] getNet]
set source [driver $link]
while {[regexp {^(BUF|HB|INV)} [[[$source getInst] getMaster] getName]]} {
  set source [driver [[[$source getInst] findITerm A] getNet]]
}
if {[$source getInst] ne $previous_flop} {
  error "eco: SI of [$next_flop getName] comes from [[$source getInst] getName], not [$previous_flop getName]"
}
# The halt flop hangs on a leaf of the register tree, while the flops of a bank's chain hang on its gated clocks,
# which arrive earlier: the first route of this change (run eco-14) read -1.37 ps of hold at FF on the link from
# u_bank5/side_summary[1] into the halt flop's SI, its clock 36 ps after the launching one. So the link passes the
# free spare buffer nearest the halt flop.
lassign [nearest_spare buf [center $halt_flop]] hold_buffer
connect [$hold_buffer findITerm A] $link
set halt_si [new_net eco_halt_scan_in]
connect [$hold_buffer findITerm Y] $halt_si
connect [$halt_flop findITerm SI] $halt_si
lappend spare_uses [list [$hold_buffer getName] [[$hold_buffer getMaster] getName] "buf on A, eco_halt_scan_in"]
connect [$next_flop findITerm SI] $halt_qn
connect [$halt_flop findITerm SE] [[$next_flop findITerm SE] getNet]
set chain_lines [linsert $chain_lines $splice_index "  [$halt_flop getName]"]
set chain_file [open $::env(ECO_CHAINS) w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length] && $chain == $splice_chain} {
    set splice_length [expr {$length + 1}]
    set line "chain $chain $clock $splice_length"
  }
  puts $chain_file $line
}
close $chain_file
puts [format "eco: %s spliced into chain %d between %s and %s, %.1f um longer" [$halt_flop getName] \
  $splice_chain [$previous_flop getName] [$next_flop getName] [expr {double($added_length) / $dbu}]]

# The changed chain's inversion: each scan flop inverts, its only output being QN, and so does each inverter on a
# link. It goes to the report and, beside the chain list, to a note of the changed chain for the scan test.
proc link_inverters {net} {
  set count 0
  set source [driver $net]
  while {$source ne "" && [regexp {^(BUF|HB|INV)} [[[$source getInst] getMaster] getName]]} {
    if {[string match INV* [[[$source getInst] getMaster] getName]]} {
      incr count
    }
    set source [driver [[[$source getInst] findITerm A] getNet]]
  }
  return $count
}
set chain_stages 0
set in_chain 0
foreach line $chain_lines {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    set in_chain [expr {$chain == $splice_chain}]
    continue
  }
  if {$in_chain && [string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    incr chain_stages [expr {1 + [link_inverters [[$inst findITerm SI] getNet]]}]
  }
}
incr chain_stages [link_inverters [[$block findBTerm "scan_out\[$splice_chain\]"] getNet]]
set chain_inversion [expr {$chain_stages % 2 ? "inverting" : "not inverting"}]
set chain_note [open [file rootname $::env(ECO_CHAINS)]_change.txt w]
puts $chain_note "# the chain that the halt-on-error ECO changed: index, clock, flops, inverting stages, inversion"
puts $chain_note "chain $splice_chain core_clk $splice_length $chain_stages $chain_inversion"
close $chain_note
puts "eco: chain $splice_chain has $splice_length flops and $chain_stages inverting stages, $chain_inversion"

# same cells in the same places
set instances_after [instance_lines]
if {$instances_after ne $instances_before} {
  set changes 0
  foreach before $instances_before after $instances_after {
    if {$before ne $after && [incr changes] <= 5} {
      puts "eco: before {$before}, after {$after}"
    }
  }
  error "eco: instances changed ([llength $instances_before] before, [llength $instances_after] after)"
}

# report
set report [open $::env(ECO_REPORT) w]
puts $report "# halt on error ECO on [file normalize $::env(ECO_BASE_ODB)]"
puts $report "instances: [llength $instances_after], none added, removed or moved"
puts $report "\nspare cells used: [llength $spare_uses]"
foreach use [lsort -index 0 $spare_uses] {
  lassign $use name master function
  set point [center [$block findInst $name]]
  puts $report [format "  %-18s %-22s %8.3f %8.3f  %s" $name $master \
    [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}] $function]
}
puts $report "\nexisting nets found"
foreach {what signals} [list reset [list $rst_n] access [list $access_signal] "CONTROL write" [list $control_write] \
    "write data 2" [list $write_data] "enable D" [list $enable_old] "ID address" $identity_literals \
    "CONTROL address" $control_literals] {
  puts $report [format "  %-16s %s" $what [signal_name $signals]]
}
puts $report "  (a name with ! carries the complement)"
puts $report "\nscan: [$halt_flop getName] in chain $splice_chain, now $splice_length flops and $chain_stages inverting\
  stages, $chain_inversion"
puts $report "  scan input through [$hold_buffer getName]"
foreach {where inst} [list after $previous_flop before $next_flop] {
  puts $report [format "  %-6s %s, %.1f um away" $where [$inst getName] \
    [expr {double([distance [center $inst] [center $halt_flop]]) / $dbu}]]
}
puts $report "  SE on [[[$halt_flop findITerm SE] getNet] getName]"
set created [lsort -unique [lmap net $created_nets {$net getName}]]
set reconnected {}
foreach net [lsort -unique $touched_nets] {
  if {[$net getName] ni $created} {
    lappend reconnected [$net getName]
  }
}
puts $report "\nnets to route: [expr {[llength $created] + [llength $reconnected]}]"
puts $report "  created: [llength $created]"
foreach name $created {
  puts $report "    $name"
}
puts $report "  reconnected: [llength $reconnected]"
foreach name [lsort $reconnected] {
  puts $report "    $name"
}
close $report

write_db $::env(ECO_OUT_ODB)
if {[info exists ::env(ECO_OUT_NETLIST)]} {
  write_verilog $::env(ECO_OUT_NETLIST)
}
puts "eco: [llength $spare_uses] spare cells, [llength $created] nets created, [llength $reconnected] reconnected"
