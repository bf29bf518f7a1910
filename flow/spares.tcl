# Spare cells for fixes in metal and vias once the base layers are made. Sourced by the placement
# stage after global placement, so that each cluster lands where the logic it serves was placed.

set spare_pitch [dbu $::env(SPARE_PITCH)]
set served $::env(SPARE_SERVED)

# A group of registers that one fix touches in many instances gets extra clusters beside it:
# "PATTERN COUNT".
set dense_pattern ""
set dense_count 0
if {[info exists ::env(SPARE_DENSE)] && $::env(SPARE_DENSE) ne ""} {
  lassign $::env(SPARE_DENSE) dense_pattern dense_count
}

# cluster content: kind, master, count; the flops follow, one for each clock nearby
set spare_kinds {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_2 1
}
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set tie_fanout 8
set scan_enable [[$block findBTerm scan_en] getNet]

# row levels, bottom up, each with its row segments, which macros cut
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set levels [lsort -integer [dict keys $segments]]

# the orientation of the row segment that holds x to x + width at a level, or nothing
proc segment_at {level x width} {
  foreach segment [dict get $::segments $level] {
    lassign $segment x1 x2 orient
    if {$x >= $x1 && $x + $width <= $x2} {
      return $orient
    }
  }
  return ""
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

# what a cluster must keep clear of: macros with their halo, placement blockages and cells that
# are already fixed in place, such as the SRAM capture flops
set halo [dbu 10]
set obstacles {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[is_flop $master]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The strips between the SRAMs send their wires out of their east ends, so no cluster stands
# within 40 um of the SRAM column's east edge, on either side.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend sram_boxes [$inst getBBox]
  }
}
if {$sram_boxes ne {}} {
  set column_east [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]]
  set column_south [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]]
  set column_north [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]
  lappend obstacles [list [expr {$column_east - [dbu 40]}] $column_south [expr {$column_east + [dbu 40]}] $column_north]
}

proc clear_of_obstacles {x1 y1 x2 y2} {
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
      return 0
    }
  }
  return 1
}

# The clock port behind a flop's clock pin, through buffers and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# clock ports of the flops in a box, the nearest flop's first
proc clocks_near {center_x center_y half_x half_y} {
  set found {}
  set nearest ""
  set nearest_distance ""
  foreach entry $::flops {
    lassign $entry inst x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {abs($x - $center_x) > $half_x || abs($y - $center_y) > $half_y} {
      continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq "NULL"} {
      continue
    }
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $port
      set nearest_distance $distance
    }
    dict set found [$port getName] $port
  }
  if {$nearest eq ""} {
    return {}
  }
  set ports [list $nearest]
  dict for {name port} $found {
    if {$port ne $nearest} {
      lappend ports $port
    }
  }
  return $ports
}

# the cells of one cluster, packed into rows 24 um wide
set footprint_x [dbu 24]
set narrow_footprint [expr {[$flop_master getWidth] + [dbu 0.48]}]
proc cluster_masters {clock_count} {
  set masters {}
  foreach {kind master_name count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $kind $index [[ord::get_db] findMaster $master_name]]
    }
  }
  for {set index 0} {$index < $clock_count} {incr index} {
    lappend masters [list flop $index $::flop_master]
  }
  return $masters
}

proc cluster_rows {masters} {
  set used 0
  set count 1
  foreach entry $masters {
    set width [[lindex $entry 2] getWidth]
    if {$used + $width > $::footprint_x} {
      incr count
      set used 0
    }
    incr used $width
  }
  return $count
}

# A free place for a cluster of the given rows near a point, on the row and site grid, searched
# in rings out to the given reach. Returns {x row_index} or nothing.
proc free_place {center_x center_y reach height {step_um 5}} {
  set step [dbu $step_um]
  for {set ring 0} {$ring <= $reach} {incr ring $step} {
    foreach {dx dy} [list 0 0 $ring 0 -$ring 0 0 $ring 0 -$ring $ring $ring -$ring -$ring $ring -$ring -$ring $ring] {
      set y [expr {$center_y + $dy - $height * $::row_height / 2}]
      set index -1
      set best ""
      for {set i 0} {$i < [llength $::levels]} {incr i} {
        set distance [expr {abs([lindex $::levels $i] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set index $i
        }
      }
      if {$index < 0 || $index + $height > [llength $::levels]} {
        continue
      }
      set row_y [lindex $::levels $index]
      set x [expr {round(double($center_x + $dx - $::footprint_x / 2) / $::site_width) * $::site_width}]
      set fits 1
      for {set i 0} {$i < $height} {incr i} {
        set level [lindex $::levels [expr {$index + $i}]]
        if {$level != $row_y + $i * $::row_height || [segment_at $level $x $::footprint_x] eq ""} {
          set fits 0
          break
        }
      }
      if {$fits && [clear_of_obstacles $x $row_y [expr {$x + $::footprint_x}] [expr {$row_y + $height * $::row_height}]]} {
        return [list $x $index]
      }
    }
  }
  return {}
}

# Creates one cluster, ties its inputs and fixes it in place. The gates and ties are dont_touch,
# so repair and resizing keep them; the flops are left free, since the clock tree builder stops
# on a dont_touch sink.
proc build_cluster {name x row_index clocks} {
  set masters [cluster_masters [llength $clocks]]
  set created {}
  set low_nets {}
  set low_loads $::tie_fanout
  set high_net ""
  foreach entry $masters {
    lassign $entry kind index master
    set inst [odb::dbInst_create $::block $master ${name}_${kind}_$index]
    lappend created $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      switch [$mterm getName] {
        CLK {
          $iterm connect [[lindex $clocks $index] getNet]
        }
        SCE {
          $iterm connect $::scan_enable
        }
        SCD {
        }
        RESET_B {
          if {$high_net eq ""} {
            set high [odb::dbInst_create $::block $::tie_high ${name}_tiehi_0]
            set high_net [odb::dbNet_create $::block ${name}_high_0]
            [$high findITerm L_HI] connect $high_net
            lappend created $high
          }
          $iterm connect $high_net
        }
        default {
          if {$low_loads >= $::tie_fanout} {
            set tie [odb::dbInst_create $::block $::tie_low ${name}_tielo_[llength $low_nets]]
            lappend low_nets [odb::dbNet_create $::block ${name}_low_[llength $low_nets]]
            [$tie findITerm L_LO] connect [lindex $low_nets end]
            lappend created $tie
            set low_loads 0
          }
          incr low_loads
          $iterm connect [lindex $low_nets end]
        }
      }
    }
    if {$kind eq "flop"} {
      set q_net [odb::dbNet_create $::block ${name}_flop_${index}_q]
      [$inst findITerm Q] connect $q_net
      [$inst findITerm SCD] connect $q_net
    }
  }

  # rows of the footprint's width, from the found row up
  set offset_x 0
  set row $row_index
  set top_y 0
  foreach inst $created {
    set width [[$inst getMaster] getWidth]
    if {$offset_x + $width > $::footprint_x} {
      set offset_x 0
      incr row
    }
    set row_y [lindex $::levels $row]
    $inst setOrient [segment_at $row_y $x $::footprint_x]
    $inst setLocation [expr {$x + $offset_x}] $row_y
    $inst setPlacementStatus FIRM
    if {[$inst getMaster] ne $::flop_master} {
      $inst setDoNotTouch 1
    }
    incr offset_x $width
    incr ::spare_count
    set ::spare_area [expr {$::spare_area + [um $width] * [um [[$inst getMaster] getHeight]]}]
    set top_y [expr {$row_y + $::row_height}]
  }
  set bottom_y [lindex $::levels $row_index]
  lappend ::obstacles [list $x $bottom_y [expr {$x + $::footprint_x}] $top_y]
  incr ::clusters
  puts [format "spares: %s at (%.1f, %.1f) um, %d cells, flops on %s" $name [um $x] [um $bottom_y] \
    [llength $created] [join [lmap port $clocks {$port getName}] ,]]
}

set clusters 0
set spare_count 0
set spare_area 0
set dropped {}
set height [cluster_rows [cluster_masters 2]]

# grid over the core
set core [$block getCoreArea]
set columns [expr {max(1, int(ceil(double([$core dx]) / $spare_pitch)))}]
set grid_rows [expr {max(1, int(ceil(double([$core dy]) / $spare_pitch)))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $grid_rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set name [format "spare_c%02d_r%02d" $column $grid_row]
    set center_x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
    set center_y [expr {[$core yMin] + round(($grid_row + 0.5) * $step_y)}]

    # A grid cell keeps its cluster only if registers of the units that the spares serve were
    # placed in it.
    set near 0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $flops {
      lassign $entry inst x y
      if {abs($x - $center_x) <= $step_x / 2 && abs($y - $center_y) <= $step_y / 2 && [regexp $served [$inst getName]]} {
        incr near
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$near == 0} {
      lappend dropped "$name (no register served)"
      continue
    }

    # Out of a macro's halo or a blockage, by up to a quarter pitch each way. Where SRAMs cover
    # the middle of the grid cell, as beside the FIFO strips, the cluster goes near the middle of
    # the registers that it serves instead.
    set place [free_place $center_x $center_y [expr {$spare_pitch / 4}] $height]
    if {$place eq {}} {
      set place [free_place [expr {round($sum_x / $near)}] [expr {round($sum_y / $near)}] [expr {$spare_pitch / 2}] $height]
    }

    # In a lane too narrow for the usual footprint, as between the east tiles and the core's edge
    # where the register slice stands, the cluster is packed into rows as wide as its flop.
    set wide_footprint $footprint_x
    if {$place eq {}} {
      set footprint_x $narrow_footprint
      set place [free_place [expr {round($sum_x / $near)}] [expr {round($sum_y / $near)}] [expr {$spare_pitch / 2}] \
        [cluster_rows [cluster_masters 2]] 1]
    }
    if {$place eq {}} {
      set footprint_x $wide_footprint
      lappend dropped "$name (no free area)"
      continue
    }
    set clocks [clocks_near $center_x $center_y [expr {$step_x / 2}] [expr {$step_y / 2}]]
    if {$clocks eq {}} {
      error "spares: no clocked flop in the grid cell of $name"
    }
    build_cluster $name {*}$place $clocks
    set footprint_x $wide_footprint
  }
}

# extra clusters beside the dense group, spread along it: the group's registers are split by
# their place along its longer side into as many runs as there are clusters, and each cluster goes
# as near to the middle of its run as it fits
if {$dense_pattern ne ""} {
  set members {}
  foreach entry $flops {
    lassign $entry inst x y
    if {[regexp $dense_pattern [$inst getName]]} {
      lappend members [list $x $y]
    }
  }
  if {$members eq {}} {
    error "spares: no register matches '$dense_pattern'"
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set members [lsort -integer -index $axis $members]
  for {set index 0} {$index < $dense_count} {incr index} {
    set first [expr {$index * [llength $members] / $dense_count}]
    set last [expr {($index + 1) * [llength $members] / $dense_count - 1}]
    set run [lrange $members $first $last]
    set center_x [expr {round([tcl::mathop::+ {*}[lmap member $run {lindex $member 0}]] / double([llength $run]))}]
    set center_y [expr {round([tcl::mathop::+ {*}[lmap member $run {lindex $member 1}]] / double([llength $run]))}]
    set place [free_place $center_x $center_y $spare_pitch $height]
    if {$place eq {}} {
      error "spares: no free area for dense cluster $index"
    }
    set clocks [clocks_near $center_x $center_y $spare_pitch $spare_pitch]
    build_cluster [format "spare_d%02d_r00" $index] {*}$place $clocks
  }
  puts [format "spares: %d clusters along the %d registers of '%s'" $dense_count [llength $members] $dense_pattern]
}

puts [format "spares: %d clusters of %d cells, %.0f um2" $clusters $spare_count $spare_area]
puts "spares: [llength $dropped] grid points left out: [join $dropped {, }]"
