# Parasitics of a routed level from its final DEF, with the kit's rules and the via resistances
# of the technology LEF, for sign-off's treatment of the corners. These feed the block's own
# timing views, flat timing and the hand-off.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A cut layer without its resistance would leave every via out of the nets' resistance.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  puts [format "cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
  if {[$layer getResistance] <= 0.0} {
    error "extract: cut layer [$layer getName] has no resistance"
  }
}

# The rules are nominal. The slow corner takes 12 % more capacitance and the fast corner 12 %
# less, the spread of the kit's other rule sets, and the resistance stays nominal at all three.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set out_dir $::env(EXTRACTED_DIR)
set nominal $out_dir/nominal.spef
write_spef $nominal

set source [open $nominal]
set text [read $source]
close $source
foreach corner $::env(CORNERS) scale {1.12 1 0.88} {
  set out [open $out_dir/$::env(DESIGN_NAME)_$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}
file delete $nominal
