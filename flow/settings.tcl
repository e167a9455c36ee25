# Dagupan-DIR flow settings, read by every stage and by scripts/check_floorplan.tcl

set design_name dagupan_dir
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
# Synthesis maps to LVT and RVT. SLVT is read so that setup repair may use it on at most a quarter of the cells.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}

# outline
set target_utilization 0.5
set aspect_ratio 1.25
# The north and south edges keep a margin for the pins of the passing bus, which otherwise block the supply
# vias of the edge rows. It is a whole number of rows and of M4 pitches. The east and west margins are 1.25
# times as wide, so that the die keeps the core's aspect ratio.
set core_margin_x 2.7
set core_margin_y 2.16
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# macro rows
# Every macro pin is on the left edge on M4. Its origin is kept on the M4 track grid so that the pins land on
# tracks in every orientation.
set bank_channel 12.0
set pair_gap 2.16
set west_strip 18.0
set east_strip 10.0
set spine_min_width 24.0
set macro_halo_x 2.16
set macro_halo_y 1.08
set channel_density 60
set m4_pitch 0.048
set m4_offset 0.012

# orientation by row and macro, for pins toward the bank channel and address pins toward the middle band
set macro_orient(north,fakeram_256x128) R180
set macro_orient(north,fakeram_256x64) MX
set macro_orient(south,fakeram_256x128) MY
set macro_orient(south,fakeram_256x64) R0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing and power layers
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set power_only_layers {M8 M9}

# pins by edge
set pin_edges {
  west   {req* rsp* snp_*}
  east   {mc_*}
  north  {pass_in*}
  south  {pass_out* ahb_* scan_* core_clk core_rst_n fabric_clk fabric_rst_n}
}

# flop classes for the scan swap
set scan_master_pattern {SDFH*}
set plain_flop_pattern {DFFHQN*}
set synchronizer_modules {dir_sync dir_reset_sync}

# spare cells, kept off the scan chains and out of repair by this name prefix
set spare_prefix spare_

# placement
set place_density 0.62
set slvt_pattern *_ASAP7_75t_SL
set slvt_max_share 0.25
set pass_rows 24
set num_threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Read the kit, the macros and a stage database, with the func constraints when asked.
proc load_stage {odb {with_sdc 1}} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
  read_db $odb
  if {$with_sdc} {
    read_constraints $::env(FLOW_SDC)
  }
}

# A name in the SDC that matches nothing is only a warning to OpenSTA, and the paths that it was meant for
# are then timed wrongly or not at all. Any warning while the file is read stops the stage.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp {WARNING|Warning} $warnings]} {
    error "$sdc: [llength [regexp -all -inline {WARNING[^\n]*} $warnings]] warnings while reading, see above"
  }
}

# Every port has a delay, and in the functional mode every endpoint is timed.
# In shift, OpenSTA sends no edge through a clock gate whose test enable is held high, and case analysis
# turns off the D pin of every scan flop, so most endpoints show as unconstrained there. The sign-off
# early run times shift in full.
proc check_constrained {mode} {
  set checks {-no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
  if {$mode eq "func"} {
    lappend checks -unconstrained_endpoints
  }
  sta::redirect_string_begin
  check_setup -verbose {*}$checks
  set findings [sta::redirect_string_end]
  if {[string trim $findings] ne ""} {
    set lines [split [string trim $findings] \n]
    puts [join [lrange $lines 0 40] \n]
    error "$mode: check_setup found [llength $lines] lines of problems"
  }
  puts "constraints: $mode clean ([join $checks { }])"
}

# Macros firm, inside the core, on the site and manufacturing grids, in a legal orientation, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      lappend faults "$name is off the site grid"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $placed] / 2}] legal"
}

# Every supply pin on a net of its kind, and with_grid also both grids connected, which takes a minute or two
proc check_supplies {{with_grid 0}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconnected supply pins: [join [lrange $faults 0 9] {, }]"
  }
  if {$with_grid} {
    foreach net {VDD VSS} {
      if {![check_power_grid -net $net]} {
        error "$net grid is not connected"
      }
    }
  }
  puts "supplies: every supply pin connected"
}

# SLVT on failing paths
# repair_timing works on one path and one move at a time. In run speed-1 at 0.909 ns the placement stage's repair
# stopped at -50.4 ps with 5,411 endpoints still failing and 3.3% of the cells SLVT, because those paths wanted a
# few ps from each of many cells and no single move gave enough. Giving every standard cell on a failing path its
# SLVT twin at the same size, round after round, closed the same placement at 8.0%. Flops and clock gates keep
# their flavour, since a faster clock-to-output costs hold on every path that they launch, and the spares stay as
# placed. Each round stops at slvt_swap_share of the cells, which leaves the later stages' repairs room under the cap.
set slvt_swap_share 0.18
proc slvt_on_failing_paths {rounds parasitics {slack_max 0}} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match $::slvt_pattern [$master getName]]} {
      incr slvt
    }
  }
  set limit [expr {int($::slvt_swap_share * $cells)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $slack_max] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} {
          continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {[regexp {^(DFF|SDF|ICG|DLL)} $master] || [string match $::spare_prefix* [lindex [split $name /] end]]} {
          continue
        }
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
          continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {$twin eq "" || $slvt >= $limit} {
          continue
        }
        replace_cell $inst $twin
        incr swapped
        incr slvt
      }
    }
    estimate_parasitics -$parasitics
    puts [format "slvt: round %d, %d cells given their SLVT twin, worst slack %.1f ps, %d of %d cells SLVT (%.1f%%)" \
      $round $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]] $slvt $cells [expr {100.0 * $slvt / $cells}]]
    if {$swapped == 0} {
      break
    }
  }
}
