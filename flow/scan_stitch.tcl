# Scan stitch: chains by clock domain and by place, from scan_in to scan_out.

source $::env(FLOW_DIR)/load.tcl

set design $::env(DESIGN_NAME)
set max_chain 1000

# chain ports of each domain, by scan port bit
if {$design eq "trig_tile"} {
  set domain_bits {core_clk {0 1 2 3}}
  set tile_chains 0
} else {
  set domain_bits {core_clk {16 17 18 19 20 21 22} fabric_clk {23}}
  set tile_chains 4
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port at the root of a clock pin's net, through buffers, inverters and clock gates,
# so that a gated clock belongs to its master.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Each scan port gets a buffer beside its pin, so that the long wire to the chain is driven by
# a cell and repair can buffer it, and the port sees one cell.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]

proc buffer_at_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$::port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$::port_buffer getHeight])}]
  set buffer [odb::dbInst_create $::block $::port_buffer [string map {[ _ ] {}} $name]_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_buffer_of {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Net after the buffer of an input port.
proc scan_input {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set buffer [port_buffer_of $net]
  if {$buffer eq ""} {
    set buffer [buffer_at_port $name]
    [$buffer findITerm A] connect $net
  }
  set out [[$buffer findITerm X] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $::block [$buffer getName]_out]
    [$buffer findITerm X] connect $out
  }

  # Repairs would otherwise fold the buffer into the wire behind it.
  $buffer setDoNotTouch 1
  return $out
}

# An output port leaves its tie cell, and is driven from the given net through its buffer.
proc scan_output {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      set driver [driver_of $old]
      if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set buffer [buffer_at_port $name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $::block $name]
  [$buffer findITerm X] connect $out
  $bterm connect $out
  $buffer setDoNotTouch 1
}

# scan flops by domain
set flops_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || ![is_flop $master]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_bits $domain]} {
    error "scan stitch: [$inst getName] is clocked from '$domain', which has no chains"
  }
  dict lappend flops_of $domain $inst
}

# Order each domain along a serpentine of horizontal bands about two flop spacings high, then
# cut it into equal chains, so every chain covers one compact stretch of the core.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set chains {}
dict for {domain flops} $flops_of {
  set bits [dict get $domain_bits $domain]
  set spacing [expr {sqrt($core_area / [llength $flops])}]
  set band [dbu [expr {max(1, round(2 * $spacing / $row_height)) * $row_height}]]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set count [llength $bits]
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  if {$size > $max_chain} {
    puts "WARNING scan stitch: $domain chains of $size flops, over $max_chain"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [list [lindex $bits $chain] $domain [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
  }
}

# A chain must not end on a synchronizer's first stage. Such a flop has no path into D from a
# register or port of its own clock: its D comes from the other domain, a reset pin or a tie.
proc own_clock_data {flop domain} {
  set path [lindex [find_timing_paths -to [get_pins [$flop getName]/D] -path_delay max] 0]
  if {$path eq ""} {
    return 0
  }
  set clock [get_property $path startpoint_clock]
  return [expr {$clock ne "" && [get_name $clock] eq $domain}]
}

estimate_parasitics -placement
set stitched {}
foreach entry $chains {
  lassign $entry bit domain flops
  set last [expr {[llength $flops] - 1}]
  set end $last
  while {$end >= 0 && ![own_clock_data [lindex $flops $end] $domain]} {
    incr end -1
  }
  if {$end < 0} {
    error "scan stitch: chain $bit has no flop with data from $domain to end on"
  }
  if {$end != $last} {
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
    puts "scan stitch: chain $bit would end on a crossing or synchronizer, [[lindex $flops end] getName] moved to its end"
  }

  set previous [scan_input "scan_in\[$bit\]"]
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  scan_output "scan_out\[$bit\]" $previous
  lappend stitched [list $bit $domain $flops]
}

# Each tile brings four chains of its own: top bit 4k+j runs through u_tilek chain j.
set tile_links {}
for {set k 0} {$k < $tile_chains} {incr k} {
  set tile [$block findInst u_tile$k]
  for {set j 0} {$j < 4} {incr j} {
    set bit [expr {4 * $k + $j}]
    set pin_in [$tile findITerm "scan_in\[$j\]"]
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$bit"]
      $in_port connect $in_net
    }
    if {[$pin_in getNet] ne $in_net} {
      set path_net [$pin_in getNet]
      set reaches 0
      for {set depth 0} {$depth < 16 && $path_net ne "NULL"} {incr depth} {
        if {$path_net eq $in_net} {
          set reaches 1
          break
        }
        set driver [driver_of $path_net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
          break
        }
        set path_net [[[$driver getInst] findITerm A] getNet]
      }
      if {!$reaches} {
        $pin_in disconnect
        $pin_in connect $in_net
      }
    }
    set pin_out [$tile findITerm "scan_out\[$j\]"]
    set out_net [$pin_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "u_tile${k}_scan_out_$j"]
      $pin_out connect $out_net
    }
    scan_output "scan_out\[$bit\]" $out_net
    lappend tile_links [list $bit u_tile$k $j]
  }
}

# chain list for the shift simulation
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain clock flops: scan_in\[chain\] to scan_out\[chain\], flops from scan_in to scan_out"
foreach link $tile_links {
  lassign $link bit tile j
  puts $list_file "chain $bit core_clk block $tile $j"
}
foreach entry [lsort -integer -index 0 $stitched] {
  lassign $entry bit domain flops
  puts $list_file "chain $bit $domain [llength $flops]"
  foreach flop $flops {
    puts $list_file "  [$flop getName]"
  }
  puts [format "scan stitch: chain %2d %-10s %4d flops" $bit $domain [llength $flops]]
}
close $list_file

# The chains add a load to each Q and long wires at their ends.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

save_stage 3_2_stitch
