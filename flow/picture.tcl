# Layout picture of a saved stage, from its DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 800 $::env(IMAGE)
