# trig_tile, functional mode
source /opt/signoff/sdc.tcl

set core_period 6.206

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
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
# Functional mode: test_mode is low at the top, so the tile's reset comes from the synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the entry clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# The timing views are written without port drivers, because a driver on core_clk would be
# counted into every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set core [at_mean_arrival core_clk]

# inputs from the top
# Each budget is release 3.1's less 0.2 ns, so that the tile keeps its internal time at the
# 6.206 ns period. Release 3.1's routed top delivered every input at least 0.47 ns inside them,
# counted from the mean clock arrival over the tile's flops, and the flat timing holds each top to them.
# The hit's fields go straight into the input register, so they take most of the period.
set hit_inputs [get_ports {hit_time[*] hit_string[*] hit_floor_delay[*] hit_row[*]}]
set_input_delay {*}$core -max 4.8 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs

# The write controls also decode the write position ahead of the input register.
set control_inputs [get_ports {hit_valid write_tile[*] write_entry[*] window_clear}]
set_input_delay {*}$core -max 2.2 $control_inputs
set_input_delay {*}$core -min 0.0 $control_inputs

# The top ties the tile index.
set_input_delay {*}$core -max 1.4 [get_ports {tile_index[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tile_index[*]}]

# The trigger closes the claim loop through the claimed mask and the popcounts.
set_input_delay {*}$core -max 2.0 [get_ports trigger]
set_input_delay {*}$core -min 0.0 [get_ports trigger]

# Gap and window length feed the compare stages without an input register.
set config_inputs [get_ports {gap[*] window_length[*]}]
set_input_delay {*}$core -max 2.2 $config_inputs
set_input_delay {*}$core -min 0.0 $config_inputs

set_input_delay {*}$core -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# counts to the hub
# The counts leave tile flops at most 1.2 ns after the clock, which leaves 4.8 ns outside.
set hub_outputs [get_ports {count_a[*] count_b[*]}]
set_output_delay {*}$core -max 4.8 $hub_outputs
set_output_delay {*}$core -min 0.0 $hub_outputs

# scan and test
set core_half [expr {0.5 * $core_period}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_half $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# The chains enter from the top's last scan flops, which sit anywhere on the die.
set_input_delay {*}$core -max 4.6 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
