# Hand-off timing of one level, mode and corner against sign-off's figure.

set start [clock seconds]
set level $::env(LEVEL)
set folder $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set tolerance 0.010
if {$corner eq "fast"} {
  set check hold
  set delay min
} else {
  set check setup
  set delay max
}
set figure ${check}_slack_${mode}_$::env(SIGNOFF_CORNER)_ns

file mkdir $out_dir
set session ${mode}_$corner
set summary [open $out_dir/$session.summary w]
fconfigure $summary -buffering line
set report $out_dir/$session.rpt
close [open $report w]
set failed 0
set items 0

# One line per item, verdict first, so that the summary can be searched for FAIL.
proc item {passed kind name detail} {
  incr ::items
  if {!$passed} {
    incr ::failed
  }
  set line [format "%-4s  %-6s %-6s %-6s %-6s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] \
    $kind $::level $::mode $::corner $name $detail]
  puts $::summary $line
  puts $line
}

proc finish {} {
  set line [format "checked %d items, %d failed: hand-off timing %s %s %s, %d s" \
    $::items $::failed $::level $::mode $::corner [expr {[clock seconds] - $::start}]]
  puts $::summary $line
  puts $line
  close $::summary
  exit [expr {$::failed > 0}]
}

# Runs a command at the top level and returns its error, or its first warning, or nothing: a
# view that does not fit the netlist only warns, and it must not pass.
proc complaint {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    return [string map {\n { }} $message]
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      return $line
    }
  }
  return {}
}

proc ns {value} {
  return [format "%+.4f ns" $value]
}

# inputs
set netlist $folder/$level.v
set spef $folder/${level}_$corner.spef
set sdc $folder/${level}_$mode.sdc
set missing {}
# A missing sign-off report fails below, and the session still reads the hand-off views.
foreach file [concat $::env(LIB_FILES) $netlist $spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
item [expr {$missing eq {}}] input files [expr {$missing eq {} ? "present" : "missing: [join $missing]"}]
if {$missing ne {}} {
  finish
}

# sign-off's figure
package require json
set reference {}
if {[catch {
  set file [open $::env(SIGNOFF_REPORT)]
  set figures [dict get [json::json2dict [read $file]] figures]
  close $file
} message]} {
  item 0 report figures "$::env(SIGNOFF_REPORT) not read: $message"
} elseif {![dict exists $figures $figure]} {
  item 0 report $figure "missing from $::env(SIGNOFF_REPORT)"
} elseif {![string is double -strict [dict get $figures $figure]]} {
  item 0 report $figure "not a number: [dict get $figures $figure]"
} else {
  set reference [dict get $figures $figure]
  item 1 report $figure [ns $reference]
}

# libraries, netlist and parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design -no_black_boxes $level} linked] || !$linked} {
  item 0 link $level "failed: a module or cell is missing, see the log"
  finish
}
set problem [complaint [list read_spef $spef]]
item [expr {$problem eq {}}] spef [file tail $spef] [expr {$problem eq {} ? "read" : $problem}]
if {$problem ne {}} {
  finish
}

# constraints
set problem [complaint [list read_sdc $sdc]]
item [expr {$problem eq {}}] sdc [file tail $sdc] [expr {$problem eq {} ? "read" : $problem}]
if {$problem ne {}} {
  finish
}

# worst path
set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
if {$path eq {}} {
  item 0 $check slack "no constrained path"
  finish
}
set slack [get_property $path slack]
set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
report_checks -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report

if {$reference eq {}} {
  item 0 $check "against sign-off" "hand-off [ns $slack], no sign-off figure; $ends"
} else {
  set difference [expr {$slack - $reference}]
  item [expr {abs($difference) <= $tolerance + 1e-9}] $check "against sign-off" \
    "hand-off [ns $slack], sign-off [ns $reference], difference [ns $difference]; $ends"
}
finish
