# Placement: global, electrical repair, detailed.

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis leaves one tie cell for thousands of constant pins (the resets of unreset flops, the
# SRAM test inputs). Each load gets its own tie here, and repair_design may share them again.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout $tie
}

# SRAM read data has about 0.3 ns to spare at the slow corner, so each flop that captures it is
# placed on the free site nearest its data pin and held there through global placement.
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax] $row]
  set taken($row) {}
}

proc place_near {flop target_x target_y} {
  set width [[$flop getMaster] getWidth]
  set best {}
  foreach entry $::rows {
    lassign $entry row_y row_x1 row_x2 row
    set distance_y [expr {abs($row_y - $target_y)}]
    if {$best ne {} && $distance_y > [lindex $best 0]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {$row_x1 + round(double($target_x - $width / 2 - $row_x1) / $site) * $site}]
    set x [expr {min(max($x, $row_x1), $row_x2 - $width)}]

    # slide right, then left, past the flops already placed in this row
    foreach step [list $site [expr {-$site}]] {
      set try $x
      while {$try >= $row_x1 && $try + $width <= $row_x2} {
        set free 1
        foreach span $::taken($row) {
          if {$try < [lindex $span 1] && [lindex $span 0] < $try + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($try + $width / 2 - $target_x) + $distance_y}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $row $try]
          }
          break
        }
        incr try $step
      }
    }
  }
  if {$best eq {}} {
    error "place: no free site near [$flop getName]"
  }
  lassign $best cost row x
  $flop setOrient [$row getOrient]
  $flop setLocation $x [[$row getBBox] yMin]
  $flop setPlacementStatus FIRM
  lappend ::taken($row) [list $x [expr {$x + $width}]]
  lappend ::pin_registers $flop
}

set pin_registers {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set edge_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] : [$box yMax]}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[is_flop [$flop getMaster]] && [[$load getMTerm] getName] eq "D"} {
        place_near $flop $pin_x $edge_y
      }
    }
  }
}
puts "place: [llength $pin_registers] SRAM capture flops placed beside their pins"

# Timing-driven global placement. The tile's broadcast inputs arrive 1.6 ns after the clock and
# its counts must leave 1.2 ns after it, so the registers behind those pins are drawn to the pin
# corner by the weights on their nets, and at the top the SRAM reads and the hub crossings are
# weighed the same way. Routability is weighed too, since the tile has only Metal2 to Metal4.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/spares.tcl

# Every switching port gets a buffer of its own, as sign-off asks, though it costs a buffer
# delay of the 1.2 ns and 1.6 ns that the tile keeps at its edge.
buffer_ports

# Repair would take a port buffer out where the logic behind the pin is fast enough without it,
# so every buffer on a port net is kept as it is. The scan stitch replaces the scan ports' buffers
# and keeps its own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement
repair_design

# legal rows
foreach flop $pin_registers {
  $flop setPlacementStatus PLACED
}
detailed_placement

# The SRAM reads, the merge compare and the record queue read start out near or over the period,
# so setup is repaired once on the legal placement, ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# every placed cell's rails reach the straps
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_place
