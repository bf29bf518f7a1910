# Bad input for the floorplan check: the stitched top with the spare clusters of the FIFO strips,
# in the west quarter and the south three quarters of the core, moved a quarter of the core to the
# east, so that the feeders' registers lie out of reach. The check must fail on it.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set quarter [expr {[$core dx] / 4}]
set table_strips [expr {[$core yMin] + 3 * [$core dy] / 4}]
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match spare_* [$inst getName]] && $x < [$core xMin] + $quarter && $y < $table_strips} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $quarter}] $y
    incr moved
  }
}
puts "moved $moved spare cells off the FIFO strips"
write_def $::env(BAD_DEF)
