# Timing views and abstract of a level: one corner's Liberty, in a session of that corner alone.

# The constraints leave out their port drivers for a view: a driver on core_clk would be counted
# into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_FILE)

set views $::env(RESULTS_DIR)/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $views/$::env(DESIGN_NAME)_$::env(CORNER).lib

# The tile's budgets count from the mean clock arrival over its flops, which the top's layout
# needs to hold them (flow/budget_view.py).
if {$::env(DESIGN_NAME) eq "trig_tile"} {
  set latency [open $views/$::env(DESIGN_NAME)_$::env(CORNER).latency w]
  puts $latency [format "%.4f" [mean_clock_arrival core_clk]]
  close $latency
}

# A level owns its signal layers and TopMetal1 over the core, so the abstract blocks them whole
# and the next level's TopMetal1 straps stay off it. Metal5 keeps only the grid's via pads, and a
# small bloat keeps those apart for the wires across it. At the top the keep-out stays open below
# TopMetal1, for the chip's monitor and its wiring.
if {$::env(CORNER) eq "slow"} {
  set core [$block getCoreArea]
  set open_box {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box dx] - [dbu 200.0]) <= 1 && abs([$box dy] - [dbu 200.0]) <= 1} {
      set open_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$::env(DESIGN_NAME) eq "trig_top" && $open_box eq {}} {
    error "views: no keep-out blockage found in the top"
  }
  set pieces [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  if {$open_box ne {}} {
    lassign $open_box x1 y1 x2 y2
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    set pieces [list [list [$core xMin] [$core yMin] $x1 [$core yMax]] [list $x2 [$core yMin] [$core xMax] [$core yMax]] \
      [list $x1 $y2 $x2 [$core yMax]] [list $x1 [$core yMin] $x2 $y1]]
  }
  set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq "TopMetal1"} {
      odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    } elseif {[$layer getRoutingLevel] <= $top_signal} {
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$x2 > $x1 && $y2 > $y1} {
          odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        }
      }
    }
  }
  write_abstract_lef -bloat_factor 2 $views/$::env(DESIGN_NAME).lef
}
