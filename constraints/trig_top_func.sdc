# trig_top, functional mode
source /opt/signoff/sdc.tcl

set core_period 6.206
set fabric_period 20.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Functional mode: the reset synchronizers drive the reset nets, not the pins.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# The hand-off timing views are written without port drivers, because a driver on core_clk
# would be counted into every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# hit streams, west
set hit_inputs [get_ports {hit*_valid hit*_data[*]}]
set hit_outputs [get_ports hit*_ready]
set_input_delay {*}$core -max 2.6 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max 2.6 $hit_outputs
set_output_delay {*}$core -min 0.0 $hit_outputs

# trigger records, east
set_input_delay {*}$core -max 3.2 [get_ports trig_ready]
set_input_delay {*}$core -min 0.0 [get_ports trig_ready]
set trig_outputs [get_ports {trig_valid trig_data[*]}]
set_output_delay {*}$core -max 3.2 $trig_outputs
set_output_delay {*}$core -min 0.0 $trig_outputs

# AHB-Lite, north
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan and test, south
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_half [expr {0.5 * $core_period}]
set fabric_half [expr {0.5 * $fabric_period}]

set_input_delay {*}$core -max $core_half [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_half [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

set_input_delay {*}$fabric -max $fabric_half [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max $fabric_half [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[23]}]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_half $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$fabric -max $fabric_half -add_delay $test_inputs
set_input_delay {*}$fabric -min 0.0 -add_delay $test_inputs

# resets
# The reset pins fall at any time, so each is bounded from the pin to its synchronizer
# instead of getting an input delay, and hold against the pin is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# As above, for the fabric reset synchronizer.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# crossings between core_clk and fabric_clk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or in a holding
# register that a synchronized request qualifies, so each path is bounded to one core period
# and not checked for hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
