# Dagupan-DIR flow settings, read by every stage and by scripts/check_floorplan.tcl

set design_name dagupan_dir
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach vt {LVT RVT} {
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
# vias of the edge rows. It is a whole number of rows and of M4 pitches.
set core_margin_x 0.0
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

# placement
set place_density 0.62
set num_threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Read the kit, the macros and a stage database, with the func constraints when asked.
proc load_stage {odb {with_sdc 1}} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
  read_db $odb
  if {$with_sdc} {
    read_sdc $::env(FLOW_SDC)
  }
}
