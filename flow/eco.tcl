# ECO on the routed database: the last timing, slew and load violations are repaired on extracted
# wires, and only the nets that changed are routed again.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# before
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "eco: before, setup slow %.3f ns, hold fast %.3f ns" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# The tree's wires differ from their estimate by about 0.1 ns at the SRAMs and along the scan
# chains. This extraction is nominal, so the margins cover the corners' 12 % of capacitance;
# hold keeps 0.1 ns because sign-off read the top's hold about 30 ps below the flow.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -cap_margin 15 -slew_margin 10] \
  -route_args [list -output_drc $::env(RESULTS_DIR)/5_3_eco_drc.rpt]
check_antennas -report_file $::env(RESULTS_DIR)/5_3_antenna.rpt
check_wiring

# after
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup slow %.3f ns, hold fast %.3f ns" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_3_eco
