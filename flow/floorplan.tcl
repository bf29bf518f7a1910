# Floorplan: the frozen outline, macros, keep-out, rows, tracks and pins.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/geometry.tcl

set design $::env(DESIGN_NAME)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set track_y [um [[$tech findLayer Metal1] getPitch]]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc library_master {pattern} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        return $master
      }
    }
  }
  error "floorplan: no master $pattern"
}

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Cell area once every flop is a scan flop, for the utilization estimate before placement
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[is_flop $master]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# The outline was fixed at RTL freeze: die and core are settings, and the core's offset gives the
# margins that keep pins and rows apart.
lassign $::env(DIE_AREA) die_x1 die_y1 die_x2 die_y2
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set margin_x [expr {$core_x1 - $die_x1}]
set margin_y [expr {$core_y1 - $die_y1}]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# The west SRAM column sets the height of the top, and so of the tiles: two table pairs and four
# stream pairs, each pair facing a strip, with a halo between pairs. The strip holds the registers
# at the SRAM pins, at most an input word and two head entries of a stream (three hits of two
# SRAM words each) at the top's utilization.
set fifo_master [library_master RM_IHPSG13_2P_*]
set table_master [library_master RM_IHPSG13_1P_*]
set word_width 0
foreach mterm [$fifo_master getMTerms] {
  if {[string match {A_DIN*} [$mterm getName]]} {
    incr word_width
  }
}
set top_util [expr {$::env(TOP_UTILIZATION) / 100.0}]
set strip_min [expr {2 * $halo + [snap_up [expr {3 * 2 * $word_width * $scan_area / $top_util / [um [$fifo_master getWidth]]}] $row_height]}]
set pair_gap $halo

# A table strip also carries the row words out of its mouth (128 read bits of its pair, with the
# write slot), which took 120 to 125 % of the mouth's horizontal tracks at the stream strips'
# height in release 2.0's top. It gets extra rows for them.
set table_extra [expr {$::env(TABLE_STRIP_ROWS) * $row_height}]
set column_height [expr {4 * (2 * [um [$fifo_master getHeight]] + $strip_min) + 2 * (2 * [um [$table_master getHeight]] + $strip_min + $table_extra) + 5 * $pair_gap}]

# The north and south tile rows stand beside the column, around a plain channel that the tile
# halos fill.
set channel [expr {2 * $halo}]

if {$design eq "trig_tile"} {

  initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
  puts [format "floorplan: trig_tile core %.2f x %.2f um, %.0f um2 of cells with scan, %.1f%% before the tree and repairs" \
    $core_width $core_height $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]

} else {

  # tiles by name, SRAMs by master
  foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set tile($name) [$block findInst $name]
    if {$tile($name) eq "NULL"} {
      error "floorplan: no instance $name"
    }
  }
  set tile_master [$tile(u_tile0) getMaster]
  set tile_width [um [$tile_master getWidth]]
  set tile_height [um [$tile_master getHeight]]
  set fifo_srams {}
  set table_srams {}
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_* $name]} {
      lappend fifo_srams $inst
    } elseif {[string match RM_IHPSG13_1P_* $name]} {
      lappend table_srams $inst
    }
  }
  if {[llength $fifo_srams] != 8 || [llength $table_srams] != 4} {
    error "floorplan: expected 8 FIFO and 4 table SRAMs, found [llength $fifo_srams] and [llength $table_srams]"
  }

  # stream k owns the two SRAMs that its hit data reaches first
  set streams {}
  foreach port [port_names hit*_data*] {
    regexp {^hit([0-9]+)_} $port -> k
    lappend data_nets($k) [[$block findBTerm $port] getNet]
  }
  foreach k [lsort -integer [array names data_nets]] {
    set frontier {}
    foreach net $data_nets($k) {
      foreach iterm [$net getITerms] {
        lappend frontier [$iterm getInst]
      }
    }
    array unset seen
    set found {}
    for {set depth 0} {$depth < 12 && $found eq {} && $frontier ne {}} {incr depth} {
      set next {}
      foreach inst $frontier {
        if {[info exists seen([$inst getName])]} {
          continue
        }
        set seen([$inst getName]) 1
        if {[lsearch $fifo_srams $inst] >= 0} {
          lappend found $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend next [$load getInst]
            }
          }
        }
      }
      set frontier $next
    }
    set found [lsort -unique $found]
    if {[llength $found] != 2} {
      error "floorplan: hit$k data reaches [llength $found] FIFO SRAMs, expected 2"
    }
    lappend streams $k
    set pair(fifo$k) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  }
  set table_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $table_srams]
  set pair(table0) [lrange $table_srams 0 1]
  set pair(table1) [lrange $table_srams 2 3]

  # west column, north to south: table pairs, then streams 0 to 3
  set column {table0 table1}
  foreach k $streams {
    lappend column fifo$k
  }
  set column_width 0.0
  foreach inst [concat $fifo_srams $table_srams] {
    set column_width [expr {max($column_width, [um [[$inst getMaster] getWidth]])}]
  }

  set cluster_height [expr {2 * $tile_height + $channel}]
  if {$column_height > $core_height || $cluster_height > $core_height} {
    error [format "floorplan: the column (%.2f um) or the tiles (%.2f um) do not fit the core height %.2f um" \
      $column_height $cluster_height $core_height]
  }
  set strip_extra [expr {floor(($core_height - $column_height) / [llength $column] / $track_y) * $track_y}]
  foreach name $column {
    set strip($name) [expr {$strip_min + $strip_extra}]
    if {[string match table* $name]} {
      set strip($name) [expr {$strip($name) + $table_extra}]
    }
  }

  # The spine holds the hub and the record queue north of the keep-out. The tiles block Metal1 to
  # Metal4, so every wire between the north and south tile rows, the broadcast to the four pin
  # corners above all, runs up the spine: in run R5 657 vertical wires crossed the channel there,
  # where global routing counted 549 tracks. The spine is 60 um wider than the keep-out and its
  # halos, taken from the merge column, and the rows beside the keep-out are 30 um wide.
  # The SRAM column blocks every vertical layer over 784 um, so nets and clock branches between
  # the table strips and the stream strips below them run down the die's west margin or the
  # merge column. The column stands 16 sites in from the core's west edge to give them a lane.
  set west_lane [expr {16 * $site_width}]

  set keepout_size 200.0
  set spine_width [expr {$keepout_size + 2 * $halo + 60.0}]
  set east_strip 20.0

  # north and south pins stand over the merge column, so it must hold them
  set north_pins [concat [port_names ahb_*] [port_names fabric_*]]
  set south_pins [concat [port_names scan_*] [port_names test_mode]]
  set merge_min [expr {max([llength $north_pins], [llength $south_pins]) * $site_width + 2 * $halo}]

  # Every macro box with its halo, and the keep-out, for a merge column of the given width.
  proc layout_boxes {merge_width} {
    upvar #0 column column pair pair strip strip pair_gap pair_gap halo halo margin_x margin_x \
      margin_y margin_y core_height core_height column_width column_width tile_width tile_width \
      tile_height tile_height channel channel spine_width spine_width east_strip east_strip \
      keepout_size keepout_size site_width site_width track_y track_y cluster_height cluster_height \
      west_lane west_lane
    set boxes {}
    set x0 [expr {$margin_x + $west_lane}]
    set y [expr {$margin_y + $core_height}]
    foreach name $column {
      lassign $pair($name) upper lower
      set upper_height [um [[$upper getMaster] getHeight]]
      set lower_height [um [[$lower getMaster] getHeight]]
      # exact positions, each snapped down on its own so that rounding never adds up
      set y [expr {$y - $upper_height}]
      lappend boxes [list $upper R0 $x0 [snap_down $y $track_y]]
      set y [expr {$y - $strip($name) - $lower_height}]
      lappend boxes [list $lower MX $x0 [snap_down $y $track_y]]
      set y [expr {$y - $pair_gap}]
    }
    set cluster_x [snap_up [expr {$x0 + $column_width + 2 * $halo + $merge_width}] $site_width]
    set cluster_y [snap [expr {$margin_y + ($core_height - $cluster_height) / 2}] $track_y]
    set east_x [snap_up [expr {$cluster_x + $tile_width + $spine_width}] $site_width]
    set north_y [snap_up [expr {$cluster_y + $tile_height + $channel}] $track_y]
    lappend boxes [list u_tile0 MX $cluster_x $north_y]
    lappend boxes [list u_tile1 R180 $east_x $north_y]
    lappend boxes [list u_tile2 R0 $cluster_x $cluster_y]
    lappend boxes [list u_tile3 MY $east_x $cluster_y]
    set core_width [snap_up [expr {$east_x + $tile_width + $halo + $east_strip - $margin_x}] $site_width]
    set keepout_x [snap [expr {$cluster_x + $tile_width + ($spine_width - $keepout_size) / 2}] $site_width]
    set keepout [list $keepout_x $margin_y [expr {$keepout_x + $keepout_size}] [expr {$margin_y + $keepout_size}]]
    return [list $core_width $boxes $keepout]
  }

  # Placeable area: the core less the union of halo boxes and the keep-out.
  proc placeable_area {core boxes keepout} {
    upvar #0 halo halo
    set rects [list $keepout]
    foreach box $boxes {
      lassign $box inst orient x y
      if {[string match u_tile* $inst]} {
        set master [$::tile($inst) getMaster]
      } else {
        set master [$inst getMaster]
      }
      set width [um [$master getWidth]]
      set height [um [$master getHeight]]
      lappend rects [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
    }
    lassign $core x1 y1 x2 y2
    return [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $rects $core]}]
  }

  # The merge column takes the width that the frozen core leaves.
  lassign [layout_boxes 0.0] base_width
  set merge_width [expr {$core_width - $base_width}]
  lassign [layout_boxes $merge_width] built_width boxes keepout
  if {$merge_width < $merge_min || abs($built_width - $core_width) > 1e-3} {
    error [format "floorplan: merge column %.2f um (at least %.2f) gives a core %.2f um wide, not %.2f" \
      $merge_width $merge_min $built_width $core_width]
  }
  set core [list $core_x1 $core_y1 $core_x2 $core_y2]
  set placeable [placeable_area $core $boxes $keepout]
  puts [format "floorplan: trig_top core %.2f x %.2f um, merge column %.1f um, strips %.1f um (tables %.1f um), placeable %.0f um2, %.0f um2 of cells with scan, %.1f%% before the tree and repairs" \
    $core_width $core_height $merge_width $strip(fifo0) $strip(table0) $placeable $cell_area [expr {100 * $cell_area / $placeable}]]

  initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

  # macros
  foreach box $boxes {
    lassign $box inst orient x y
    if {[string match u_tile* $inst]} {
      set inst $tile($inst)
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
  }

  # Track snapping moves each SRAM by up to half a track, so the column is checked against the core.
  foreach box $boxes {
    set inst [lindex $box 0]
    if {[string match u_tile* $inst]} {
      set inst $tile($inst)
    }
    set placed [$inst getBBox]
    if {[um [$placed xMin]] < $core_x1 - 1e-3 || [um [$placed yMin]] < $core_y1 - 1e-3 ||
        [um [$placed xMax]] > $core_x2 + 1e-3 || [um [$placed yMax]] > $core_y2 + 1e-3} {
      error "floorplan: [$inst getName] lies outside the core"
    }
  }

  # strips between the facing pairs
  foreach box $boxes {
    lassign $box inst orient x y
    set where($inst) [list $x $y]
  }
  foreach name $column {
    lassign $pair($name) upper lower
    set strip_at($name) [list [expr {[lindex $where($lower) 1] + [um [[$lower getMaster] getHeight]]}] [lindex $where($upper) 1]]
  }

  # keep-out: no cells, and no wires below TopMetal1
  lassign $keepout x1 y1 x2 y2
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level} {
      odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
  }
}

# rows around macros and the keep-out
if {$macros ne {}} {
  cut_rows -halo_width_x $halo -halo_width_y $halo

  # Global placement sees blockages, not cut rows: block each halo, or cells spread into it and
  # legalization drags them far away.
  foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
      [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
  }

  # The keep-out's rows go, with one row of clearance so that no rail's via stack meets its
  # routing blockages.
  lassign $keepout x1 y1 x2 y2
  set clearance [list [expr {$x1 - $row_height}] [expr {$y1 - $row_height}] \
    [expr {$x2 + $row_height}] [expr {$y2 + $row_height}]]
  odb::dbBlockage_create $block {*}[lmap value $clearance {dbu $value}]
  lassign [lmap value $clearance {dbu $value}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $row_x) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west $step
    }
    set start [expr {$row_x + int(ceil(double($x2 - $row_x) / $step)) * $step}]
    set east [expr {($row_end - $start) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $east $step
    }
  }
}

# tracks on the cell grid
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] <= 5} {
    make_tracks [$layer getName] -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
  } else {
    make_tracks [$layer getName]
  }
}

# pins
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set pin_pitch [expr {2 * $track_y}]

if {$design eq "trig_tile"} {

  # Every port sits on the east edge, which the top turns toward the spine. The claim loop's pins
  # (trigger in, counts out), the clock and the write controls stand at the north corner, which
  # faces the hub, four tracks apart, since the spine's vertical tracks at the channel also carry
  # the broadcast to the south row. The broadcast follows down the edge, spread evenly so that its wires
  # reach the spine along the whole edge and not only at its corner. It stops a keep-out's height
  # and two halos above the south edge, since in the south tile row that part of the edge faces
  # the keep-out, which takes no wires below TopMetal1.
  set corner_groups {trigger count_a* count_b* core_clk core_rst_n hit_valid window_clear write_tile* write_entry*}
  set spread_groups {hit_string* hit_floor_delay* hit_time* gap* window_length* hit_row* tile_index* scan_en test_mode scan_in* scan_out*}
  set corner_names {}
  foreach group $corner_groups {
    lappend corner_names {*}[lsort -dictionary [port_names $group]]
  }
  set spread_names {}
  foreach group $spread_groups {
    lappend spread_names {*}[lsort -dictionary [port_names $group]]
  }
  if {[llength $corner_names] + [llength $spread_names] != [llength [port_names *]]} {
    error "floorplan: [llength [port_names *]] tile ports, [llength $corner_names] at the corner and [llength $spread_names] spread"
  }

  set keepout_size 200.0
  set pin_x [expr {$die_width - 0.36}]
  set y [snap_down [expr {$die_height - $margin_y}] $track_y]
  foreach name $corner_names {
    place_pin -pin_name $name -layer Metal3 -location [list $pin_x $y] -pin_size {0.72 0.2}
    set y [expr {$y - 2 * $pin_pitch}]
  }
  set spread_top $y
  set spread_bottom [snap_up [expr {$keepout_size + 2 * $halo}] $track_y]
  set spread_pitch [expr {($spread_top - $spread_bottom) / ([llength $spread_names] - 1)}]
  if {$spread_pitch < $pin_pitch} {
    error [format "floorplan: %d broadcast pins do not fit %.2f um of edge" [llength $spread_names] [expr {$spread_top - $spread_bottom}]]
  }
  set index 0
  foreach name $spread_names {
    set y [snap [expr {$spread_top - $index * $spread_pitch}] $track_y]
    place_pin -pin_name $name -layer Metal3 -location [list $pin_x $y] -pin_size {0.72 0.2}
    incr index
  }
  puts [format "floorplan: %d pins at the corner from %.2f um, %d spread %.2f um apart from %.2f to %.2f um" \
    [llength $corner_names] [expr {$die_height - $margin_y}] [llength $spread_names] $spread_pitch $spread_top $spread_bottom]

} else {

  # hits in front of their own stream's strip, clock and reset in the strip nearest the hub
  set hub_y [expr {([lindex $where(u_tile2) 1] + $tile_height + [lindex $where(u_tile0) 1]) / 2}]
  set best_strip {}
  foreach k $streams {
    lassign $strip_at(fifo$k) low high
    set distance [expr {abs(($low + $high) / 2 - $hub_y)}]
    if {$best_strip eq {} || $distance < $best_distance} {
      set best_strip fifo$k
      set best_distance $distance
    }
  }
  foreach k $streams {
    set names [port_names hit${k}_*]
    if {"fifo$k" eq $best_strip} {
      set names [concat $names [port_names core_*]]
    }
    lassign $strip_at(fifo$k) low high
    set_io_pin_constraint -pin_names $names -region left:[expr {$low + $halo}]-[expr {$high - $halo}]
  }

  # records on the east edge level with the hub
  set names [port_names trig_*]
  set span [expr {[llength $names] * $pin_pitch}]
  set_io_pin_constraint -pin_names $names \
    -region right:[expr {$hub_y - $span / 2}]-[expr {$hub_y + $span / 2}]

  # register port on the north edge and scan on the south edge, both over the merge column
  set merge_low [expr {$margin_x + $west_lane + $column_width + $halo}]
  set merge_high [expr {$merge_low + $merge_width}]
  set_io_pin_constraint -pin_names $north_pins -region top:$merge_low-$merge_high
  set_io_pin_constraint -pin_names $south_pins -region bottom:$merge_low-$merge_high

  place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
}

save_stage 2_1_floorplan
