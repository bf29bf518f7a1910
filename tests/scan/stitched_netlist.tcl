# Netlist of a stitched database, for the shift simulation of a top that is not routed

source $::env(FLOW_DIR)/load.tcl
write_verilog $::env(NETLIST_FILE)
