# Functional ECO on release 1.0's routed top: every SRAM enable pin whose cone gained scan_en
# in the patched synthesis (ECO_PINS) gets a gate that holds it low while scan_en is high.
# Existing cells stay where they are, and only the nets whose pins changed are routed again.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# before
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco: before, setup slow %.3f ns, hold fast %.3f ns" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# scan_en tree
# Any net of the tree carries scan_en, so each new gate takes the nearest one that has a free
# load under the fanout limit of 8, and the port's own wiring stays as it is.
set enable_taps {}
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set driver_xy [list $x $y]
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[info exists driver_xy]} {
    lappend enable_taps [list $net {*}$driver_xy $loads]
    unset driver_xy
  }
}
puts "eco: scan_en tree of [llength $enable_taps] driven nets"

# changed pins, grouped by the net that drives them today
set groups [dict create]
set pins_file [open $::env(ECO_PINS)]
foreach line [split [string trim [read $pins_file]] "\n"] {
  lassign $line name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  dict lappend groups [[$iterm getNet] getName] $iterm
}
close $pins_file

# gates
set gate_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set touched {}
set gates {}
set index 0
dict for {net_name iterms} $groups {
  set old_net [$block findNet $net_name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]

  set best {}
  foreach tap $enable_taps {
    lassign $tap tap_net tap_x tap_y loads
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$loads < 8 && ($best eq {} || $distance < [lindex $best 1])} {
      set best [list $tap $distance]
    }
  }
  lassign [lindex $best 0] tap_net
  set enable_taps [lmap tap $enable_taps {
    if {[lindex $tap 0] eq $tap_net} { lreplace $tap 3 3 [expr {[lindex $tap 3] + 1}] } else { set tap }
  }]

  incr index
  set name eco_sram_idle_$index
  set gate [odb::dbInst_create $block $gate_master $name]
  set new_net [odb::dbNet_create $block eco_sram_enable_$index]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$gate findITerm Y] connect $new_net
  [$gate findITerm B_N] connect $old_net
  [$gate findITerm A] connect $tap_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gates $gate
  lappend touched $old_net $tap_net
  puts [format "eco: %s on %s (%d pins) at %.1f %.1f um, scan_en from %s %.0f um away" \
    $name $net_name [llength $iterms] [um $x] [um $y] [$tap_net getName] [um [lindex $best 1]]]
}
global_connect

# placement
# Fill is taken out and every start cell locked, so that only the new gates move, into free
# sites near their pins.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $gates} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach gate $gates {
  lassign [$gate getLocation] x y
  puts [format "eco: [$gate getName] placed at %.2f %.2f um" [um $x] [um $y]]
}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# routing
# Only the nets that lost or gained a pin lose their wires. Global routing of those runs against
# the usage of every other net, and its overflow report shows what the table strips have left.
set rerouted [lsort -unique [concat $touched [lmap gate $gates { [$gate findITerm Y] getNet }]]]
set rerouted_names [lmap net $rerouted { $net getName }]

# Release 1.0's global route left its overflow as markers at the table strips' mouths. The
# gcells among them that the changed nets' guides cross are counted before and after.
set overflow [[$block findMarkerCategory "Global route"] getAllMarkers]

proc crossed_overflow {nets} {
  set guides [concat {*}[lmap net $nets { lmap guide [$net getGuides] { $guide getBox } }]]
  set crossed 0
  foreach marker $::overflow {
    set marker_box [$marker getBBox]
    foreach box $guides {
      if {[$box overlaps $marker_box]} {
        incr crossed
        break
      }
    }
  }
  return $crossed
}

puts "eco: release 1.0's global route left [llength $overflow] gcells over capacity; the changed nets crossed [crossed_overflow $rerouted] of them"

global_route -start_incremental
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set markers [llength [[$block findMarkerCategory "Global route"] getAllMarkers]]
puts "eco: after global routing, the changed nets cross [crossed_overflow $rerouted] of release 1.0's gcells over capacity; overflow markers stored: $markers, [llength $overflow] before"
puts "eco: [llength $rerouted] nets routed again: $rerouted_names"

detailed_route -bridge_antennas -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -verbose 1

# antennas
set violations [check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt]
puts "eco: antenna check, $violations nets in violation"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt
}
check_wiring

# after
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup slow %.3f ns, hold fast %.3f ns" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_3_eco
