# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock crossings
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer
# or carries data held stable by the four-phase handshake, so it gets a bound of
# one core period and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] ;# asynchronous crossing, bound only
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] ;# asynchronous crossing, bound only
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk] ;# no common edge to hold against
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk] ;# no common edge to hold against

# test controls
set_case_analysis 0 [get_ports scan_en] ;# no scan shift in functional mode
set_case_analysis 0 [get_ports test_mode] ;# resets are not overridden in functional mode

# resets
# Both resets are asynchronous at the pins. core_rst_n passes a two-flop
# synchronizer and hresetn is released on an hclk edge by its source.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}] ;# asynchronous input, bound only
set_false_path -hold -from [get_ports {core_rst_n hresetn}] ;# asynchronous input, no hold check

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {rx*_tready tx*_tdata* tx*_tkeep* tx*_tlast tx*_tuser* tx*_tvalid}]
set_load 10 [get_ports {ft_out_data* ft_out_valid}]
set_load 4 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_load 4 [get_ports {scan_out*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# ingress links
set ingress_inputs [get_ports {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tuser* rx*_tvalid}]
set_input_delay {*}$core -max 377 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 377 [get_ports rx*_tready]
set_output_delay {*}$core -min 0 [get_ports rx*_tready]

# egress links
set egress_outputs [get_ports {tx*_tdata* tx*_tkeep* tx*_tlast tx*_tuser* tx*_tvalid}]
set_output_delay {*}$core -max 377 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 377 [get_ports tx*_tready]
set_input_delay {*}$core -min 0 [get_ports tx*_tready]

# feedthrough
set_input_delay {*}$core -max 424 [get_ports {ft_in_data* ft_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {ft_in_data* ft_in_valid}]
set_output_delay {*}$core -max 424 [get_ports {ft_out_data* ft_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {ft_out_data* ft_out_valid}]

# ahb-lite control
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains
# Chains 0 to 14 hold the core flops and chain 15 the fabric flops. The
# ports carry no data here, but the last flop of each chain still drives
# its output, so they get half of their clock period.
set core_scan_inputs {}
set core_scan_outputs {}
for {set i 0} {$i < 15} {incr i} {
  lappend core_scan_inputs [get_ports "scan_in\[$i\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$i\]"]
}
set_input_delay {*}$core -max 472 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 472 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
