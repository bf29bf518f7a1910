# Clock tree, then timing repair against the propagated clocks at both corners.

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The tree builder would cluster SRAM clock pins by place, and a cluster that spans two strips
# must route around the SRAMs between them, which the estimate misses: one table SRAM was
# clocked 0.3 ns after its read-capture flops once routed. So the SRAM clock pins stay out of
# the tree and are hung on their capture flops' own leaf nets afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && $net ne "NULL"} {
      lappend sram_clocks [list $inst $iterm]
      $iterm disconnect
    }
  }
}

# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks, and long
# trunks get a buffer at least every CTS_BUF_DISTANCE.
set cluster_size 8
clock_tree_synthesis -sink_clustering_size $cluster_size \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW)

# Each SRAM gets a clock buffer of its own, at first fed one or two levels above its capture
# flops' nearest leaf buffer, where that net has room under the fanout limit.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set sram_pins [dict create]
foreach entry $sram_clocks {
  lassign $entry inst iterm
  dict lappend sram_pins [$inst getName] $iterm
}
set loaded_nets {}
set sram_buffers [dict create]
set ahead_count 0
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  set leaves {}
  set capture {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [is_flop [[$load getInst] getMaster]]} {
        lappend leaves [[[$load getInst] findITerm CLK] getNet]
        lappend capture [[$load getInst] getName]
      }
    }
  }
  if {$leaves eq {}} {
    error "cts: [$inst getName] has no read-capture flops to take its clock from"
  }

  # nearest leaf buffer first
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set ranked {}
  foreach leaf [lsort -unique $leaves] {
    set leaf_buffer [driver_inst $leaf]
    if {$leaf_buffer ne ""} {
      lassign [$leaf_buffer getLocation] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
  }
  set leaves [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
  set feeds {}
  foreach leaf $leaves {
    set leaf_buffer [driver_inst $leaf]
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_buffer [driver_inst $parent]
    if {$parent_buffer ne "" && [$parent_buffer findITerm A] ne "NULL"} {
      lappend feeds [list [[$parent_buffer findITerm A] getNet] $leaf_buffer 1]
    }
    lappend feeds [list $parent $leaf_buffer 0]
  }
  set feeds [concat [lsearch -all -inline -index 2 $feeds 1] [lsearch -all -inline -index 2 $feeds 0]]
  set buffer ""
  foreach feed $feeds {
    lassign $feed net leaf_buffer ahead
    if {[sink_count $net] < $cluster_size} {
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [$leaf_buffer getName]_sram_[dict size $sram_buffers]]
      lassign [$leaf_buffer getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set target [odb::dbNet_create $block [$buffer getName]_out]
      $target setSigType CLOCK
      [$buffer findITerm X] connect $target
      incr ahead_count $ahead
      break
    }
  }
  if {$buffer eq ""} {
    error "cts: no net above the capture leaves of [$inst getName] has room for its clock buffer"
  }
  foreach iterm $pins {
    $iterm connect $target
  }
  dict set sram_buffers $name [list $buffer $capture [lindex $pins 0]]
}
puts "cts: [dict size $sram_buffers] SRAM clock buffers, $ahead_count of them two levels above a capture leaf"

# SRAM clock lead. A read takes nearly the whole period, so each SRAM clock pin must lead the
# earliest of its capture flops by SRAM_LEAD at the slow corner's estimate, and by no more than
# SRAM_LEAD_MAX, which the setup of its inputs pays for. A buffer outside that window moves to
# the tree net whose arrival puts its SRAM nearest the planned lead, and is placed beside that
# net's driver. Only nets reached from the clock port through buffers and an even number of
# inverters qualify, so that the SRAM keeps the polarity and the gating of its clock.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set sram_lead $::env(SRAM_LEAD)
set sram_lead_max $::env(SRAM_LEAD_MAX)
set sram_reach [dbu 1000]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]

# The buffer of a moved SRAM stands beside its net's driver and drives the wire to the SRAM, which
# the choice counts at 0.03 ns for each 100 um.
set wire_delay_per_um 0.0003

proc clock_arrival {inst_name pin_name} {
  set value [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  if {$value eq "" || abs($value) >= 1e3} {
    error "cts: $inst_name/$pin_name has no clock arrival"
  }
  return $value
}

proc sram_lead_of {name} {
  lassign [dict get $::sram_buffers $name] buffer capture pin
  set first {}
  foreach flop $capture {
    set arrival [clock_arrival $flop CLK]
    if {$first eq {} || $arrival < $first} {
      set first $arrival
    }
  }
  return [expr {$first - [clock_arrival $name [[$pin getMTerm] getName]]}]
}

# tree nets of the core clock, each with its driver and whether an odd number of inverters lies
# between it and the port
set tree_nets {}
set port_net [[$block findBTerm core_clk] getNet]
set queue [list [list $port_net 0]]
while {$queue ne {}} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind] || [string match *_sram_* [$inst getName]]} {
      continue
    }
    set out "NULL"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set out [$output getNet]
      }
    }
    if {$out eq "NULL"} {
      continue
    }
    set child_inverted [expr {$kind eq "inv" ? !$inverted : $inverted}]
    lappend tree_nets [list $out $inst $child_inverted]
    lappend queue [list $out $child_inverted]
  }
}
puts "cts: [llength $tree_nets] tree nets of core_clk below the port"

# how far a lead lies outside the window
proc lead_miss {lead} {
  return [expr {$lead < $::sram_lead ? $::sram_lead - $lead : max(0.0, $lead - $::sram_lead_max)}]
}

# Each SRAM remembers the nets that it has tried, with the lead that each gave, so that it tries
# a net once and ends on the best of them.
set tried [dict create]
set moves 0
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set outside 0
  dict for {name entry} $sram_buffers {
    lassign $entry buffer capture pin
    set lead [sram_lead_of $name]
    dict set tried $name [[[$buffer findITerm A] getNet] getName] [list $lead [$buffer getLocation]]
    if {$lead >= $sram_lead && $lead <= $sram_lead_max} {
      continue
    }
    if {$round == 5} {
      continue
    }
    incr outside

    # The lead on another net is the lead now, plus how much earlier that net arrives than the
    # buffer's input, less the time on the longer or shorter wire to the SRAM.
    set input_net [[$buffer findITerm A] getNet]
    set input_arrival [get_property [get_pins [[driver_inst $input_net] getName]/X] arrival_max_rise]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$buffer getLocation] x y
    set wire_now [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set middle [expr {($sram_lead + $sram_lead_max) / 2}]
    set best {}
    foreach candidate $tree_nets {
      lassign $candidate net driver inverted
      if {$inverted || [dict exists $tried $name [$net getName]] || [sink_count $net] >= $cluster_size} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $sram_reach} {
        continue
      }
      set arrival [get_property [get_pins [$driver getName]/[expr {[$driver findITerm X] ne "NULL" ? "X" : "Y"}]] arrival_max_rise]
      set predicted [expr {$lead + $input_arrival - $arrival - $wire_delay_per_um * ([um $distance] - $wire_now)}]
      set miss [expr {abs($predicted - $middle)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $driver]
      }
    }
    if {$best eq {}} {
      puts [format "cts: %s leads by %.3f ns and no tree net within reach has room" $name $lead]
      continue
    }
    lassign $best miss net driver
    [$buffer findITerm A] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer swapMaster $sram_buffer
    lappend loaded_nets $net
    incr moves
    puts [format "cts: round %d, %s led by %.3f ns, its buffer now on %s" $round $name $lead [$net getName]]
  }
  if {!$outside} {
    break
  }
}

# back to the best net tried, where the last one was worse
set returned 0
dict for {name entry} $sram_buffers {
  set buffer [lindex $entry 0]
  set best {}
  set current [[[$buffer findITerm A] getNet] getName]
  dict for {net_name result} [dict get $tried $name] {
    lassign $result lead location
    if {$net_name ne $current && [sink_count [$block findNet $net_name]] >= $cluster_size} {
      continue
    }
    if {$best eq {} || [lead_miss $lead] < [lead_miss [lindex $best 1]]} {
      set best [list $net_name $lead $location]
    }
  }
  lassign $best net_name lead location
  if {$net_name ne $current} {
    [$buffer findITerm A] connect [$block findNet $net_name]
    $buffer setLocation {*}$location
    incr returned
  }
}
puts "cts: $returned SRAM clock buffers back on the best net that they tried"
estimate_parasitics -placement
dict for {name entry} $sram_buffers {
  set buffer [lindex $entry 0]
  lappend loaded_nets [[$buffer findITerm A] getNet]
  puts [format "cts: %s lead %.3f ns, buffer %s on %s" $name [sram_lead_of $name] [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName]]
}
puts "cts: $moves moves of SRAM clock buffers in the tree"

# The tree sized each driver for its own loads, without the SRAM buffers added above. A driver
# whose edge is now slow delays the whole branch below it, the SRAM's capture flops included, so
# it gets the next stronger buffer until its edge is back within the limit.
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_limit 0.2
estimate_parasitics -placement
set upsized 0
foreach net [lsort -unique $loaded_nets] {
  set driver [driver_inst $net]
  if {$driver eq ""} {
    continue
  }
  while {true} {
    set size [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
    set slew [get_property [get_pins [$driver getName]/X] slew_max_rise]
    if {$size < 0 || $size == [llength $clock_buffers] - 1 || $slew <= $clock_slew_limit} {
      break
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
    incr upsized
  }
  puts [format "cts: %s driven by %s %s, %.3f ns edge" [$net getName] [$driver getName] \
    [[$driver getMaster] getName] [get_property [get_pins [$driver getName]/X] slew_max_rise]]
}
puts "cts: $upsized size steps on the drivers of SRAM clock buffers"
detailed_placement

# Port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Sign-off extracts the slow corner with 12 % more capacitance than the flow's estimates and
# routed repairs see, so loads and slews keep a margin.
repair_design -cap_margin 15 -slew_margin 10

# Hold into the SRAMs needs margin that the estimate does not show, so every end is repaired to
# it. Setup comes first, then hold at the fast corner.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(FLOW_DIR)/clock_report.tcl
clock_report $::env(RESULTS_DIR)/4_cts.clock.rpt

save_stage 4_cts
