# trig_top, constraints for layout: the functional ones with scan_en free
source constraints/trig_top_func.sdc

# scan_en is left free so that shift paths get hold repair as well. test_mode stays at 0: the
# reset bypass it selects is timed by the shift constraints at 40 ns.
unset_case_analysis [get_ports scan_en]

# scan_en carries an input delay on both clocks, and only its own clock's paths are real: it is
# static in the functional mode and timed by the shift constraints in the shift mode.
set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]

# scan_en is held low in the functional mode and timed at the shift period by the shift
# constraints, so its setup at the core period is not checked here. Its hold stays checked.
# Without a bound, repair chained its buffers up to 80 deep (26.7 ns, over the shift budget), so
# the core side gets one of 12 ns from the edge, about half the shift budget. The fabric side is
# a small corner of the die.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks fabric_clk]
set_max_delay 12.0 -from [get_ports scan_en] -to [get_clocks core_clk]

# The hit inputs are the top's closest hold paths, and with the kit's 0.1.4 cells they missed hold
# by 3 ps (run K5). Layout holds them 50 ps beyond the budget's minimum delay.
set_input_delay {*}$core -min -0.05 $hit_inputs
