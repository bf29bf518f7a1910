# Metal-only ECO on release 3.1's routed top: spare and tie cells that the base layers already hold
# are connected to carry release 3.2's register change. No cell is added, removed, resized or
# moved, so only the wires and vias of the nets whose pins change are drawn again.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_EDITS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set max_fanout 8

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nearest spare of a kind whose output is still free.
proc nearest_spare {kind x y} {
  set best ""
  set best_distance ""
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\[cd\]\[0-9\]+_r\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    lassign [center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$free && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare eco: no free spare $kind"
  }
  return $best
}

# The nearest spare tie net of a level with room for one more load.
proc nearest_tie {level x y} {
  set kind [expr {$level ? "tiehi" : "tielo"}]
  set pin [expr {$level ? "L_HI" : "L_LO"}]
  set best ""
  set best_distance ""
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\[cd\]\[0-9\]+_r\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::max_fanout} {
      continue
    }
    lassign [center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare eco: no spare $kind with a free load"
  }
  return $best
}

set changed {}

# ID bit 0
# The cell that drives ahb_hrdata[0] takes the OR of its old input and the decode of offset
# 0x000, which the read mux already has for the ID's other bits.
set port_cell [$block findInst $eco_port_cell]
set old_net [$block findNet $eco_port_input]
lassign [center $port_cell] port_x port_y
set or_gate [nearest_spare or2 $port_x $port_y]
lassign [center $or_gate] gate_x gate_y

set select_net ""
set select_distance ""
foreach name $eco_select_nets {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$net eq "NULL" || $driver eq "" || [load_count $net] >= $max_fanout} {
    continue
  }
  lassign [center $driver] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$select_net eq "" || $distance < $select_distance} {
    set select_net $net
    set select_distance $distance
  }
}
if {$select_net eq ""} {
  error "spare eco: every net with the decode of offset 0x000 is at its fanout limit"
}

$or_gate setDoNotTouch 0
foreach pin {A B} {
  lappend changed [[$or_gate findITerm $pin] getNet]
  [$or_gate findITerm $pin] disconnect
}
[$or_gate findITerm A] connect $old_net
[$or_gate findITerm B] connect $select_net
set id_net [odb::dbNet_create $block eco_id_bit0]
$port_cell setDoNotTouch 0
[$port_cell findITerm A] disconnect
[$port_cell findITerm A] connect $id_net
$port_cell setDoNotTouch 1
[$or_gate findITerm X] connect $id_net
lappend changed $old_net $select_net $id_net
puts [format "spare eco: %s ORs %s into ahb_hrdata\[0\] ahead of %s, %.0f um from the port cell" \
  [$or_gate getName] [$select_net getName] [$port_cell getName] \
  [um [expr {abs($gate_x - $port_x) + abs($gate_y - $port_y)}]]]

# TABLE_ADDR bit 8
# The XOR that flips the page bit with the carry out of bits 7:0 gets the level that its carry
# input has without a carry, from the nearest spare tie, so the page bit only holds on an increment.
set xor [$block findInst $eco_xor_cell]
lassign [center $xor] xor_x xor_y
set tie_net [nearest_tie $eco_carry_level $xor_x $xor_y]
set carry_net [$block findNet $eco_carry_net]
[$xor findITerm $eco_carry_pin] disconnect
[$xor findITerm $eco_carry_pin] connect $tie_net
lappend changed $carry_net $tie_net
puts [format "spare eco: %s/%s moves from %s to the spare tie net %s, %.0f um away" \
  [$xor getName] $eco_carry_pin [$carry_net getName] [$tie_net getName] \
  [um [expr {abs([lindex [center [driver_of $tie_net]] 0] - $xor_x) + abs([lindex [center [driver_of $tie_net]] 1] - $xor_y)}]]]

# The edited nets lose their wires and are routed again; every other wire stays as it is.
set changed [lsort -unique $changed]
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "spare eco: [llength $changed] nets with changed pins: [join [lmap net $changed {$net getName}] {, }]"

detailed_route -output_drc $::env(RESULTS_DIR)/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/5_3_antenna.rpt
check_wiring

save_stage 5_3_eco
