# Bad input for the floorplan check: the stitched tile with its trigger pin moved down the east
# edge to 100 um above the south edge, where the south tiles face the keep-out. The check must
# fail on it twice, for the claim-loop corner and for the keep-out.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm trigger] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set low [expr {100 * [$block getDbUnitsPerMicron]}]
set x1 [$box xMin]
set x2 [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x1 $low $x2 [expr {$low + $height}]
write_def $::env(BAD_DEF)
