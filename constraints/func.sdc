# Dagupan-DIR functional mode (ps, fF)

# grade
# The core period and the bound on crossings and resets differ between the 1.0 GHz design and the 1.1 GHz speed
# grade. Sign-off sets both for each mode of each configuration, and the flow sets the grade that it closes.
foreach setting {CORE_PERIOD_PS MAX_DELAY_PS} {
  if {![info exists ::env($setting)]} {
    error "func.sdc: $setting is not set"
  }
}
set core_period $::env(CORE_PERIOD_PS)
set max_delay $::env(MAX_DELAY_PS)

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
set fabric_period 2500
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# The flow reads this file again once the tree is built, and create_clock has made the clocks ideal again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in functional use. Both test inputs are held low, so the flops take their functional data, the
# clock gates follow their enables and the logic sees the synchronized resets.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays get a 10% derate in place of slow and fast views.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Hold at the input ports: the flow sets ::flow_port_hold_margin (ps) while it repairs hold before detailed routing,
# and the earliest input arrival is then that much before the mean. Sign-off and the views leave it unset and read
# 0. The reason and the figure are in the flow's corner settings.
set input_min [expr {[info exists ::flow_port_hold_margin] ? -$::flow_port_hold_margin : 0}]
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# request, response and snoop ports
set west_inputs [get_ports {req*_valid req*_data* rsp*_ready snp_ready}]
set west_outputs [get_ports {req*_ready rsp*_valid rsp*_data* snp_valid snp_data*}]
set_input_delay {*}$core_arrival -max 450 $west_inputs
set_input_delay {*}$core_arrival -min $input_min $west_inputs
set_output_delay {*}$core_arrival -max 450 $west_outputs
set_output_delay {*}$core_arrival -min 0 $west_outputs

# memory controller link
set link_inputs [get_ports {mc_req_credit mc_rsp_valid mc_rsp_data*}]
set link_outputs [get_ports {mc_req_valid mc_req_data*}]
set_input_delay {*}$core_arrival -max 500 $link_inputs
set_input_delay {*}$core_arrival -min $input_min $link_inputs
set_output_delay {*}$core_arrival -max 500 $link_outputs
set_output_delay {*}$core_arrival -min 0 $link_outputs

# passing bus
set_input_delay {*}$core_arrival -max 400 [get_ports pass_in*]
set_input_delay {*}$core_arrival -min $input_min [get_ports pass_in*]
set_output_delay {*}$core_arrival -max 400 [get_ports pass_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports pass_out*]

# AHB-Lite on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min $input_min $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# scan ports, chains 0 to 15 on the core clock and chain 16 on the fabric clock
# The tester's budgets are 40% of the 1.0 GHz core period and of the fabric period, and the speed grade keeps them.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[15:0]}]
set core_scan_outputs [get_ports {scan_out[15:0]}]
set_input_delay {*}$core_arrival -max 400 $core_scan_inputs
set_input_delay {*}$core_arrival -min $input_min $core_scan_inputs
set_output_delay {*}$core_arrival -max 400 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$fabric_arrival -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_arrival -min $input_min [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_arrival -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[16]}]

# Crossings between the clocks
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer or carries data that
# the register handshake holds stable, so we bound its delay to one core period instead of timing it to an edge.
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# same bound from the fabric side
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation. What crosses is either synchronized or held still by the handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# same from the fabric side
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets
# OpenSTA counts a path from a port without an input delay as unconstrained, even under set_max_delay, so each
# reset pin is given a zero delay on its own clock. The bound below is what times it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# Both reset pins are asynchronous and reach only the first stages of their reset synchronizers, so we bound the
# wire to them like a crossing.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The synchronizer takes a reset pin at any time, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
