# trig_tile, scan shift mode
source /opt/signoff/sdc.tcl

set shift_period 40.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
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
# Test mode, as the top holds it in shift. scan_en stays free, so that both shift and
# capture are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

# port drive and load
# The timing views are written without port drivers, because a driver on core_clk would be
# counted into every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set core [at_mean_arrival core_clk]
set half [expr {0.5 * $shift_period}]

# hub interface
set hub_inputs [get_ports {core_rst_n tile_index[*] hit_* write_tile[*] write_entry[*] window_clear gap[*] window_length[*] trigger}]
set_input_delay {*}$core -max $half $hub_inputs
set_input_delay {*}$core -min 0.0 $hub_inputs
set hub_outputs [get_ports {count_a[*] count_b[*]}]
set_output_delay {*}$core -max $half $hub_outputs
set_output_delay {*}$core -min 0.0 $hub_outputs

# scan and test
# The top's scan ports take half the shift period outside the block, and its wires to the tiles
# bring scan_en and the chains up to about 24 ns after the tile's mean clock arrival (release 3.1,
# flat timing in the shift mode), so the tile takes them at 27 ns.
set_input_delay {*}$core -max $half [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 27.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $half [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
