# Bad input for the floorplan check: the stitched tile with its die one site wider than the frozen
# outline. The check must fail on it.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set site_width 480
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
write_def $::env(BAD_DEF)
