# Bad input for the floorplan check: the stitched tile with the spare clusters of its west half
# moved to the east half, so that the registers in the west lie out of reach. The check must fail
# on it.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match spare_* [$inst getName]] && $x < $middle} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $middle - [$core xMin]}] $y
    incr moved
  }
}
puts "moved $moved spare cells from the west half to the east half"
write_def $::env(BAD_DEF)
