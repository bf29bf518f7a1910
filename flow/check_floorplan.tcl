# Holds a placed (or later) DEF and the flow's settings to the floorplan and scan targets.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/geometry.tcl

set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set passed 0
set failed 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# outline
set die_area [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]
result [expr {$die_area <= 7.0e6}] die [format "%.1f x %.1f um, %.3f mm2 of the 7 mm2 plan" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] [expr {$die_area / 1e6}]]

# frozen outline, to the database unit
set outline_ok 1
foreach {built frozen} [list $die $::env(DIE_AREA) $core $::env(CORE_AREA)] {
  foreach value $built setting $frozen {
    if {abs($value - $setting) > 0.5 / $dbu} {
      set outline_ok 0
    }
  }
}
result $outline_ok outline [format "die {%s} and core {%s} um, frozen at die {%s} and core {%s}" \
  [join [lmap value $die {format %.3f $value}]] [join [lmap value $core {format %.3f $value}]] \
  $::env(DIE_AREA) $::env(CORE_AREA)]

# macros, blockages and cells
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]] ||
      [string match *fill* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lappend cells $inst
}
# The keep-out is the 200 um square placement blockage; the others cover halos and clearances.
set blockages {}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  lappend blockages $box
  lassign $box x1 y1 x2 y2
  if {abs($x2 - $x1 - 200) < 0.01 && abs($y2 - $y1 - 200) < 0.01} {
    lappend keepouts $box
  }
}

# utilization: cells over the core less halo boxes and the keep-out
set blocked $blockages
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lappend blocked [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
set placeable [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) - [union_area $blocked $core]}]
set utilization [expr {100.0 * $cell_area / $placeable}]
set target $::env(CORE_UTILIZATION)

# The target holds for the routed design within a few points. Before the clock tree and the
# routed repairs a design lies lower: the tile gained 2.8 points from its stitched to its routed
# database in R4, so a design without wires may lie up to 6 points under the target.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tolerance 3.0
set below [expr {$routed ? $tolerance : 6.0}]
result [expr {$utilization >= $target - $below && $utilization <= $target + $tolerance}] utilization [format \
  "%.1f%% against %s%% %s, %.0f points under to %.0f over allowed: %.0f um2 of cells on %.0f um2 placeable, core %.1f x %.1f um" \
  $utilization $target [expr {$routed ? "routed" : "before routing"}] $below $tolerance $cell_area $placeable \
  [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}]]

# routing layers
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set max_level [$max_layer getRoutingLevel]
set expected [expr {$design eq "trig_tile" ? "Metal4" : "Metal5"}]
result [expr {$::env(MAX_ROUTING_LAYER) eq $expected && [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1}] \
  routing_layers "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the level's limit is Metal1 to $expected"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {$high_pins eq {}}] pin_layers "[llength $high_pins] signal pins above $::env(MAX_ROUTING_LAYER) [lrange $high_pins 0 4]"

# signal wires stay within the layers, and off the keep-out below TopMetal1
set top_metal [[$tech findLayer TopMetal1] getRoutingLevel]
set high_wires 0
set wired_nets 0
set keepout_wires {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr wired_nets
  $decoder begin $wire
  set previous {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    }
    if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $max_level} {
        incr high_wires
      }
      if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        set point [list [um $x] [um $y]]
        set span [expr {$previous eq {} ? [concat $point $point] : [concat \
          [expr {min([lindex $previous 0], [lindex $point 0])}] [expr {min([lindex $previous 1], [lindex $point 1])}] \
          [expr {max([lindex $previous 0], [lindex $point 0])}] [expr {max([lindex $previous 1], [lindex $point 1])}]]}]
        foreach keepout $keepouts {
          if {[$layer getRoutingLevel] < $top_metal && [overlaps $keepout [list \
              [expr {[lindex $span 0] - 0.1}] [expr {[lindex $span 1] - 0.1}] \
              [expr {[lindex $span 2] + 0.1}] [expr {[lindex $span 3] + 0.1}]]]} {
            lappend keepout_wires [$net getName]
          }
        }
        set previous $point
      }
    }
  }
}
result [expr {$high_wires == 0}] wire_layers "$wired_nets routed nets, $high_wires wire points above $::env(MAX_ROUTING_LAYER)"

# scan: every flop a scan flop, with its enable and data pins driven
set flops 0
set plain {}
set loose {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  incr flops
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } elseif {[[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
result [expr {$flops > 0 && $plain eq {}}] scan_flops "$flops flops, [llength $plain] without scan [lrange $plain 0 4]"
result [expr {$loose eq {}}] scan_pins "[llength $loose] scan flops with an open SCE or SCD [lrange $loose 0 4]"

# scan chains: traced from each scan_in port through scan data pins to its scan_out port, in one
# clock domain, at most chain_limit flops, and not ending on a synchronizer's first stage.
# Buffers, delay cells and inverters on the way are passed; a block's chain counts as one link from its scan_in to the
# scan_out of the same index.
set chain_limit 1000

# Repair may put buffers, delay cells and inverters into a chain after placement.
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate|inv)_?} [$master getName]]
}

# scan successors of a net: scan data pins, block scan inputs and scan_out ports, found through
# buffers
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_buffer $master]} {
        foreach pin {X Y} {
          set output [$inst findITerm $pin]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# clock domain of a flop: the clock port behind its clock pin, through buffers and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

set chained [dict create]
set chain_faults {}
set chain_count 0
set longest 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "$name: [llength $next] scan successors after [expr {$last eq {} ? {the port} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        if {[dict exists $chained [$object getName]]} {
          lappend chain_faults "$name: [$object getName] is on two chains"
          break
        }
        dict set chained [$object getName] $index
        incr length
        lappend domains [clock_domain $object]
        set last $object
        set net [[$object findITerm Q] getNet]
      }
      block {
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> block_index
        lappend domains block
        set last [$object getInst]
        set net [[[$object getInst] findITerm "scan_out\[$block_index\]"] getNet]
      }
    }
  }
  if {$end eq ""} {
    if {$net eq "NULL"} {
      lappend chain_faults "$name: the chain stops at an open pin"
    }
    continue
  }
  set longest [expr {max($longest, $length)}]
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "$name: ends at $end"
  }
  if {[llength [lsort -unique $domains]] > 1} {
    lappend chain_faults "$name: clock domains [lsort -unique $domains]"
  }
  if {$length > $chain_limit} {
    lappend chain_faults "$name: $length flops"
  }
  if {$last ne "" && [regexp {(^|\.)(pin_|release_)?capture\$} [$last getName]]} {
    lappend chain_faults "$name: ends on the synchronizer stage [$last getName]"
  }
}
set unchained [expr {$flops - [dict size $chained]}]
result [expr {$chain_count > 0 && $chain_faults eq {} && $unchained == 0}] scan_chains \
  "$chain_count chains, [dict size $chained] flops on them, longest $longest of at most $chain_limit, $unchained flops off every chain [lrange $chain_faults 0 3]"

# pin sides
proc side_of {bterm} {
  upvar #0 die_x1 x1 die_y1 y1 die_x2 x2 die_y2 y2
  set box [box_um [[lindex [$bterm getBPins] 0] getBBox]]
  lassign $box bx1 by1 bx2 by2
  if {abs($bx1 - $x1) < 0.01} {
    return west
  } elseif {abs($bx2 - $x2) < 0.01} {
    return east
  } elseif {abs($by2 - $y2) < 0.01} {
    return north
  } elseif {abs($by1 - $y1) < 0.01} {
    return south
  }
  return inside
}

if {$design eq "trig_tile"} {
  set rules {* east}
} else {
  set rules {hit* west core_* west trig_* east ahb_* north fabric_* north scan_* south test_mode south}
}
set wrong 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set expected {}
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    incr wrong
    puts "FAIL pin $name: on the [expr {$side eq "inside" ? "inside" : "$side edge"}], expected $expected"
  }
}
result [expr {$wrong == 0}] pin_sides "$pins signal pins, $wrong on the wrong edge"

if {$design eq "trig_tile"} {

  # The claim loop's pins stand at the north corner, within 40 um of the edge's end, and no pin
  # lies lower than a keep-out's height and two halos above the south edge, where the south
  # tiles face the keep-out.
  set far {}
  set low {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px1 py1 px2 py2
    set pin_y [expr {($py1 + $py2) / 2}]
    if {[regexp {^(trigger|count_)} [$bterm getName]] && $pin_y < $die_y2 - 40.0} {
      lappend far [$bterm getName]
    }
    if {$pin_y < $die_y1 + 220.0} {
      lappend low [$bterm getName]
    }
  }
  result [expr {$far eq {}}] pin_corner "[llength $far] claim-loop pins more than 40 um from the north corner [lrange $far 0 4]"
  result [expr {$low eq {}}] pin_keepout "[llength $low] pins less than 220 um above the south edge [lrange $low 0 4]"

} else {

  # tiles: orientation, pin corner toward the cluster centre, channel, spine
  set centre_x 0.0
  set centre_y 0.0
  foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set inst [$block findInst $name]
    set tile_box($name) [box_um [$inst getBBox]]
    lassign $tile_box($name) x1 y1 x2 y2
    set centre_x [expr {$centre_x + ($x1 + $x2) / 8}]
    set centre_y [expr {$centre_y + ($y1 + $y2) / 8}]
  }
  foreach {name orient} {u_tile0 MX u_tile1 R180 u_tile2 R0 u_tile3 MY} {
    set inst [$block findInst $name]
    lassign $tile_box($name) x1 y1 x2 y2
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
      set pin_x [expr {$pin_x + ($px1 + $px2) / 2}]
      set pin_y [expr {$pin_y + ($py1 + $py2) / 2}]
      incr count
    }
    set pin_x [expr {$pin_x / $count}]
    set pin_y [expr {$pin_y / $count}]
    set toward_x [expr {($pin_x - ($x1 + $x2) / 2) * ($centre_x - ($x1 + $x2) / 2) > 0}]
    set toward_y [expr {($pin_y - ($y1 + $y2) / 2) * ($centre_y - ($y1 + $y2) / 2) > 0}]
    result [expr {[$inst getOrient] eq $orient && $toward_x && $toward_y}] tile_$name \
      [format "%s (expected %s), pins centred at %.0f %.0f, cluster centre %.0f %.0f" \
        [$inst getOrient] $orient $pin_x $pin_y $centre_x $centre_y]
  }
  set channel [expr {[lindex $tile_box(u_tile0) 1] - [lindex $tile_box(u_tile2) 3]}]
  result [expr {$channel > 0 && $channel <= 30.0}] channel [format "%.2f um between the tile rows (at most 30)" $channel]
  set spine [expr {[lindex $tile_box(u_tile3) 0] - [lindex $tile_box(u_tile2) 2]}]

  # keep-out: 200 um square, south half, between u_tile2 and u_tile3
  set found [lindex $keepouts 0]
  if {[llength $keepouts] != 1} {
    result 0 keepout "[llength $keepouts] placement blockages of 200 x 200 um, expected one"
  } else {
    lassign $found x1 y1 x2 y2
    set between [expr {$x1 >= [lindex $tile_box(u_tile2) 2] && $x2 <= [lindex $tile_box(u_tile3) 0]}]
    set south [expr {$y2 <= ($die_y1 + $die_y2) / 2}]
    set off_centre [expr {($x1 + $x2) / 2 != ($die_x1 + $die_x2) / 2}]
    result [expr {$between && $south && $off_centre}] keepout_place \
      [format "(%.1f %.1f) to (%.1f %.1f), spine %.1f um wide, south half %d, between u_tile2 and u_tile3 %d" \
        $x1 $y1 $x2 $y2 $spine $south $between]

    # every layer below TopMetal1 obstructed over it
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      lassign [box_um $box] ox1 oy1 ox2 oy2
      if {$layer ne "NULL" && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
        lappend covered [$layer getName]
      }
    }
    set missing {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_metal &&
          [lsearch $covered [$layer getName]] < 0} {
        lappend missing [$layer getName]
      }
    }
    result [expr {$missing eq {}}] keepout_routing "routing blockages on [lsort -unique $covered], missing [list $missing]"

    # no cells or rows in it
    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps $found [box_um [$inst getBBox]]]} {
        lappend inside [$inst getName]
      }
    }
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps $found [box_um [$row getBBox]]]} {
        incr rows
      }
    }
    result [expr {$inside eq {} && $rows == 0}] keepout_cells "[llength $inside] cells and $rows rows in it [lrange $inside 0 4]"

    # no supply shape or via below TopMetal1 over it
    set grid 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layer [$via getBottomLayer]
          } else {
            set layer [$sbox getTechLayer]
          }
          if {[$layer getRoutingLevel] < $top_metal && [overlaps $found [box_um $sbox]]} {
            incr grid
          }
        }
      }
    }
    set keepout_wires [lsort -unique $keepout_wires]
    result [expr {$grid == 0 && $keepout_wires eq {}}] keepout_wires \
      "$grid supply shapes and [llength $keepout_wires] signal nets below TopMetal1 over it [lrange $keepout_wires 0 4]"
  }

  # SRAMs: the pin edge faces rows, with no other macro in front of it
  foreach inst $macros {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
      set pin_y [expr {$pin_y + ($py1 + $py2) / 2}]
      incr count
    }
    set pin_y [expr {$pin_y / $count}]
    if {abs($pin_y - $y1) < abs($pin_y - $y2)} {
      set front [list $x1 [expr {$y1 - $halo - 4}] $x2 $y1]
      set facing south
    } else {
      set front [list $x1 $y2 $x2 [expr {$y2 + $halo + 4}]]
      set facing north
    }
    set blocked_by {}
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box_um [$other getBBox]]]} {
        lappend blocked_by [$other getName]
      }
    }
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps $front [box_um [$row getBBox]]]} {
        incr rows
      }
    }
    result [expr {$blocked_by eq {} && $rows > 0}] sram_[$inst getName] \
      "[$inst getOrient], pins face $facing onto $rows rows [expr {$blocked_by eq {} ? {} : "and macro $blocked_by"}]"
  }
}

# spare clusters: complete, with every input driven, and within reach of the registers that a
# late fix is most likely to touch
set spare_kinds {nand2 2 nor2 2 and2 1 or2 1 xor2 1 inv 2 mux2 1 a21oi 1 o21ai 1 buf 1 flop 1 tielo 1 tiehi 1}
set served $::env(SPARE_SERVED)
set clusters [dict create]
set spare_flops {}
set open_inputs {}
set served_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_[cd][0-9]+_r[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    if {$kind eq "flop"} {
      lappend spare_flops [list $inst [clock_domain $inst]]
    }
    dict lappend clusters $cluster [list $kind $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend open_inputs "$name/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {[regexp $served $name] && [[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"} {
    lappend served_flops $inst
  }
}
set incomplete {}
set sites {}
dict for {cluster members} $clusters {
  set counts [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member kind inst
    dict incr counts $kind
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  foreach {kind count} $spare_kinds {
    if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
      lappend incomplete "$cluster $kind"
    }
  }
  lappend sites [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $cluster]
}
result [expr {[dict size $clusters] > 0 && $incomplete eq {} && $open_inputs eq {}}] spare_cells \
  "[dict size $clusters] clusters, [llength $incomplete] short of a cell [lrange $incomplete 0 3], [llength $open_inputs] open inputs [lrange $open_inputs 0 3]"

set reach $::env(SPARE_REACH)
set farthest {}
foreach flop $served_flops {
  lassign [$flop getLocation] x y
  set x [um $x]
  set y [um $y]
  set best {}
  foreach site $sites {
    lassign $site site_x site_y cluster
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  if {$best ne {} && ($farthest eq {} || [lindex $best 0] > [lindex $farthest 0])} {
    set farthest [list {*}$best [$flop getName]]
  }
}
if {$farthest eq {}} {
  result 0 spare_reach "no spare cluster, or no register to serve ([llength $served_flops] registers)"
} else {
  lassign $farthest distance cluster flop
  result [expr {$distance <= $reach}] spare_reach [format \
    "%d registers served, the farthest %.0f um from a cluster (Manhattan), at most %s: %s from %s" \
    [llength $served_flops] $distance $reach $flop $cluster]
}

# Each served register has a spare flop of its own clock within reach.
set flop_farthest {}
set flop_missing {}
foreach flop $served_flops {
  set domain [clock_domain $flop]
  lassign [$flop getLocation] x y
  set best {}
  foreach entry $spare_flops {
    lassign $entry spare spare_domain
    if {$spare_domain ne $domain} {
      continue
    }
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {[um [expr {abs($x - $spare_x) + abs($y - $spare_y)}]]}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$spare getName]]
    }
  }
  if {$best eq {}} {
    lappend flop_missing "[$flop getName] ($domain)"
  } elseif {$flop_farthest eq {} || [lindex $best 0] > [lindex $flop_farthest 0]} {
    set flop_farthest [list {*}$best [$flop getName] $domain]
  }
}
if {$flop_farthest eq {} || $flop_missing ne {}} {
  result 0 spare_flop_reach "[llength $flop_missing] registers without a spare flop of their clock [lrange $flop_missing 0 3]"
} else {
  lassign $flop_farthest distance spare flop domain
  result [expr {$distance <= $reach}] spare_flop_reach [format \
    "%d spare flops, the farthest from a register of its clock %.0f um, at most %s: %s (%s) from %s" \
    [llength $spare_flops] $distance $reach $flop $domain $spare]
}

# A fix that adds one AND in every instance of the dense group must find that many within reach
# of each of its registers: an and2, a mux2 with one input held low, or a nand2 with an inv.
if {[info exists ::env(SPARE_DENSE)] && $::env(SPARE_DENSE) ne ""} {
  lassign $::env(SPARE_DENSE) dense_pattern dense_count
  set need $::env(SPARE_DENSE_NEED)
  set capacity {}
  dict for {cluster members} $clusters {
    set counts [dict create and2 0 mux2 0 nand2 0 inv 0]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member kind inst
      if {[dict exists $counts $kind]} {
        dict incr counts $kind
      }
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + [um $x]}]
      set sum_y [expr {$sum_y + [um $y]}]
    }
    lappend capacity [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
      [expr {[dict get $counts and2] + [dict get $counts mux2] + min([dict get $counts nand2], [dict get $counts inv])}]]
  }
  set fewest {}
  set group 0
  foreach inst [$block getInsts] {
    if {![regexp $dense_pattern [$inst getName]]} {
      continue
    }
    incr group
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set ands 0
    foreach site $capacity {
      lassign $site site_x site_y count
      if {abs($x - $site_x) + abs($y - $site_y) <= $reach} {
        incr ands $count
      }
    }
    if {$fewest eq {} || $ands < [lindex $fewest 0]} {
      set fewest [list $ands [$inst getName]]
    }
  }
  if {$fewest eq {}} {
    result 0 spare_capacity "no register matches '$dense_pattern'"
  } else {
    result [expr {[lindex $fewest 0] >= $need}] spare_capacity \
      "$group registers of '$dense_pattern', the worst has [lindex $fewest 0] spare ANDs within $reach um ([lindex $fewest 1]), at least $need"
  }
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
