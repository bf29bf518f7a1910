# Timing of a saved stage at the slow corner, for one SDC; the report goes to REPORT.

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
set report $::env(REPORT)
set out [open $report w]
puts $out "# [file tail $::env(INPUT_DB)] timed with [file tail $::env(SDC_FILE)]"
puts $out [format "wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
foreach group [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] asynchronous] {
  set path [lindex [find_timing_paths -path_group $group -group_path_count 1] 0]
  if {$path ne {}} {
    puts $out [format "group %-14s wns %7.3f  %s -> %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max 0 \
  -fields {fanout capacitance slew} -digits 3 >> $report
