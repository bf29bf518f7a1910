# Routing: global route, antenna repair, detailed route.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# The tile abstract carries no antenna values, so a net across a tile edge can break the rule in
# the GDS while the check passes. Each tile input, and each top gate that a tile output drives,
# gets a diode beside it before anything is routed.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {iterm} {
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $::block $::diode_master antenna_[incr ::diodes]]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
# The top reaches a tile's spread pins on long Metal3 runs, and sign-off's antenna check of run
# S1 credited no top-level diode to a tile pin: three pins broke the ratio with a diode beside
# them. So each tile input has a diode of its own at its pin, which the abstract then carries.
if {$::env(DESIGN_NAME) eq "trig_tile"} {
  set core [$block getCoreArea]
  set diode_width [$diode_master getWidth]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "core_clk"} {
      continue
    }
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master antenna_[incr diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {[$core xMax] - $diode_width}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
  }
}

if {$diodes} {
  puts "route: $diodes diodes beside the tile pins and the gates that tiles drive"
  global_connect
  detailed_placement
  check_placement -verbose
}

# Metal2 carries the pin access and most short wires, so global route leaves it the most room.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(RESULTS_DIR)/5_1_congestion.rpt -verbose

# A net between two SRAM strips must run round the SRAMs, which the placement estimate does not
# see: at the top, nets to all four table SRAMs reached 0.6 pF, and clock branches into the
# table strips came 1 ns late. The tree, loads, slews and timing are repaired once more on the
# global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_clock_tree -judge_by skew -max_skew $::env(CTS_MAX_SKEW) -rounds 4 -more_rounds
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_1_grt

detailed_route -output_drc $::env(RESULTS_DIR)/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/5_2_antenna.rpt

save_stage 5_2_route
