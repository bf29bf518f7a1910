# The tile's port budgets, written out by the timing tool from its functional constraints.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design trig_tile
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(OUT)
