# Finish: fill, final database, DEF and netlist, parasitics at both corners, routed timing.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set design $::env(DESIGN_NAME)
set final $::env(RESULTS_DIR)/final
file mkdir $final

# Plain fill only: the kit's decap cells break M1.b.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/6_final_drc.rpt

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $final/$design.def
write_verilog -remove_cells $fillers $final/$design.v

# The kit's extraction rules are nominal. The slow corner takes 12 % more capacitance and the
# fast corner 12 % less, the spread of the kit's other rule sets; the typical view keeps them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_final_nominal.spef
write_spef $nominal
set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set spef $final/${design}_$corner.spef
  set out [open $spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
  if {$corner in $corners} {
    read_spef -corner $corner $spef
  }
}
file delete $nominal

# routed timing: setup at the slow corner, hold at the fast one
set report [open $::env(RESULTS_DIR)/6_final.timing.rpt w]
# These parasitics are the router's own extraction, with the via resistances that the platform's
# RC settings leave in the database. Sign-off's figures rest on extract.tcl's.
puts $report "# 6_final.odb timed with [file tail $::env(SDC_FILE)], the router's own extraction (not sign-off's)"
puts $report [format "setup slow: wns %.3f ns, tns %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report [format "hold fast:  wns %.3f ns, tns %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $report [format "setup fast: wns %.3f ns; hold slow: wns %.3f ns" [worst_slack -max -corner fast] [worst_slack -min -corner slow]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $::env(RESULTS_DIR)/6_final.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $::env(RESULTS_DIR)/6_final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source $::env(FLOW_DIR)/clock_report.tcl
clock_report $::env(RESULTS_DIR)/6_final.clock.rpt
