# Dagupan-DIR scan shift mode (ps, fF)

# grade
# Sign-off and the flow set the bound on crossings and resets, which the speed grade holds in every mode.
if {![info exists ::env(MAX_DELAY_PS)]} {
  error "shift.sdc: MAX_DELAY_PS is not set"
}
set max_delay $::env(MAX_DELAY_PS)

# core clock
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# The flow reads this file again once the tree is built, and create_clock has made the clocks ideal again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift holds both test inputs high, so every flop on a chain takes its scan input, the clock gates are forced
# open and the reset pins reach the logic past their synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]
set port_delay [expr {0.4 * $shift_period}]

# core clock ports, scan chains 0 to 15 among them
set core_inputs [get_ports {req*_valid req*_data* rsp*_ready snp_ready mc_req_credit mc_rsp_valid mc_rsp_data*
                            pass_in* scan_en scan_mode scan_in[15:0]}]
set core_outputs [get_ports {req*_ready rsp*_valid rsp*_data* snp_valid snp_data* mc_req_valid mc_req_data*
                             pass_out* scan_out[15:0]}]
set_input_delay {*}$core_arrival -max $port_delay $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $port_delay $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# fabric clock ports, scan chain 16 among them
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                              scan_in[16]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[16]}]
set_input_delay {*}$fabric_arrival -max $port_delay $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max $port_delay $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# Crossings between the clocks
# The tester's two clocks are not related either, and no chain crosses between them. The functional crossings
# stay bounded as in functional mode.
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
# The reset pins stay asynchronous. With scan_mode high they drive the logic directly instead of through their
# synchronizers, and the tester holds them still while it shifts, so we bound them like a crossing.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# With scan_mode high the fabric reset pin is the slave's synchronized reset, and so reaches ahb_hreadyout through
# the slave's reset wait term. Under the bound above that path into an output with a 4 ns budget would have to be
# done 3 ns before the edge it starts from. The tester holds the pin high while it shifts (integration notes,
# Scan), so shift takes it at that value.
set_case_analysis 1 [get_ports fabric_rst_n]
# A reset pin that the tester holds still has no hold check to meet.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
