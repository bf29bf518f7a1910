# Routed timing and clock arrivals of a level on the parasitics of extract.tcl, which sign-off's
# extraction also gives, beside 6_final.timing.rpt on the router's own extraction.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set design $::env(DESIGN_NAME)
set out_dir $::env(EXTRACTED_DIR)
foreach corner $corners {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

set report [open $out_dir/6_final.timing.rpt w]
puts $report "# 6_final.odb timed with [file tail $::env(SDC_FILE)], parasitics of OpenROAD's extractor ([file tail $::env(RCX_RULES)], via resistances of the technology LEF)"
puts $report [format "setup slow: wns %.3f ns, tns %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report [format "hold fast:  wns %.3f ns, tns %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $report [format "setup fast: wns %.3f ns; hold slow: wns %.3f ns" [worst_slack -max -corner fast] [worst_slack -min -corner slow]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $out_dir/6_final.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $out_dir/6_final.timing.rpt
clock_report $out_dir/6_final.clock.rpt
