# Bad input for the floorplan check: the placed top with ahb_hsel moved from the north edge to the
# south edge, at the same x. The check must fail on it.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm ahb_hsel] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $depth}]
write_def $::env(BAD_DEF)
