# Netlist and estimated parasitics of one placed level, for the flat timing across the hierarchy.

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog $::env(NETLIST_FILE)
