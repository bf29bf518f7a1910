# Tile views for the top: abstract and one corner's Liberty, in a session of that corner alone.

# The constraints leave out their port drivers for a view: a driver on core_clk would be counted
# into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_FILE)

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $views/$::env(DESIGN_NAME)_$::env(CORNER).lib

# The tile owns its signal layers and TopMetal1 over the core, so the abstract blocks them whole
# and the top's own TopMetal1 straps stay off it. Metal5 keeps only the grid's via pads, and a
# small bloat keeps those apart for the top's wires across it.
if {$::env(CORNER) eq "slow"} {
  set core [$block getCoreArea]
  set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ([$layer getRoutingLevel] <= $top_signal || [$layer getName] eq "TopMetal1")} {
      odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
  }
  write_abstract_lef -bloat_factor 2 $views/$::env(DESIGN_NAME).lef
}
