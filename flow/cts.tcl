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

# Each SRAM gets a clock buffer of its own, fed one level above its capture flops' leaf
# buffers, so that it is clocked a buffer delay ahead of them and routing cannot make it late,
# and its clock edge stays sharp (its clock-to-output grows fast with clock slew). Where that
# net has no room, the pins go onto the leaves' parent, or a buffer there, or onto a leaf with room.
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
set buffered 0
set ahead_count 0
set shared 0
set direct 0
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [is_flop [[$load getInst] getMaster]]} {
        lappend leaves [[[$load getInst] findITerm CLK] getNet]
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
  set target ""
  foreach feed $feeds {
    lassign $feed net leaf_buffer ahead

    # Where no net two levels up has room, a buffer on the leaves' parent would clock the SRAM
    # with its flops, and routing can then make it late (21 ps at one FIFO SRAM). The pins go
    # straight onto the parent instead, which keeps them a buffer delay ahead.
    if {!$ahead && [sink_count $net] + [llength $pins] <= $cluster_size} {
      set target $net
      lappend loaded_nets $net
      incr direct
      break
    }
    if {[sink_count $net] < $cluster_size} {
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [$leaf_buffer getName]_sram_$buffered]
      lassign [$leaf_buffer getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend loaded_nets $net
      set target [odb::dbNet_create $block [$buffer getName]_out]
      $target setSigType CLOCK
      [$buffer findITerm X] connect $target
      incr buffered
      incr ahead_count $ahead
      break
    }
  }
  if {$target eq ""} {
    foreach leaf $leaves {
      if {[sink_count $leaf] + [llength $pins] <= $cluster_size} {
        set target $leaf
        incr shared
        break
      }
    }
  }
  if {$target eq ""} {
    error "cts: no leaf or parent net near [$inst getName] has room for its clock pins"
  }
  foreach iterm $pins {
    $iterm connect $target
  }
}
puts "cts: SRAM clocks through a buffer of their own $buffered ($ahead_count a level ahead), on the capture leaves' parent $direct, on a capture leaf $shared"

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
