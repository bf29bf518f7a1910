# trig_top, scan shift mode
source /opt/signoff/sdc.tcl

set shift_period 40.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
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
# Test mode: the reset pins drive the reset nets directly, so the synchronizer flops can shift.
# scan_en stays free, so that both shift and capture are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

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
set half [expr {0.5 * $shift_period}]

# hit streams, west
set hit_inputs [get_ports {hit*_valid hit*_data[*]}]
set hit_outputs [get_ports hit*_ready]
set_input_delay {*}$core -max $half $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max $half $hit_outputs
set_output_delay {*}$core -min 0.0 $hit_outputs

# trigger records, east
set_input_delay {*}$core -max $half [get_ports trig_ready]
set_input_delay {*}$core -min 0.0 [get_ports trig_ready]
set trig_outputs [get_ports {trig_valid trig_data[*]}]
set_output_delay {*}$core -max $half $trig_outputs
set_output_delay {*}$core -min 0.0 $trig_outputs

# AHB-Lite, north
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max $half $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max $half $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan and test, south
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core -max $half [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $half [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

set_input_delay {*}$fabric -max $half [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max $half [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[23]}]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $half $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$fabric -max $half -add_delay $test_inputs
set_input_delay {*}$fabric -min 0.0 -add_delay $test_inputs

# resets
# In test mode each reset pin reaches its whole domain through the bypass, at any time
# relative to the clock, so it is bounded to one shift period and hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# crossings between core_clk and fabric_clk
# The clocks stay asynchronous in test mode, and no chain crosses between them. The
# functional crossings keep their synchronizers, so each path is bounded to one period
# and not checked for hold.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound in the other direction.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
