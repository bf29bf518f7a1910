# Geometry shared by the floorplan and its check

# Area of the union of rectangles within a clip box, on the grid of their edges.
proc union_area {rects clip} {
  lassign $clip cx1 cy1 cx2 cy2
  set clipped {}
  set xs [list $cx1 $cx2]
  set ys [list $cy1 $cy2]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set x1 [expr {max($x1, $cx1)}]
    set y1 [expr {max($y1, $cy1)}]
    set x2 [expr {min($x2, $cx2)}]
    set y2 [expr {min($y2, $cy2)}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $clipped {
        lassign $rect x1 y1 x2 y2
        if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}
