# Flat timing of trig_top with the tile's own netlist and parasitics under every tile instance,
# at one corner per session: setup at the slow corner, hold at the fast one.

set start [clock seconds]
set stage $::env(STAGE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set session [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
set out_dir $::env(OUT_DIR)
set tiles $::env(TILES)
if {$corner eq "fast"} {
  set check hold
  set delay min
} else {
  set check setup
  set delay max
}
set skew_limit 0.6

file mkdir $out_dir
set summary [open $out_dir/$session.summary w]
fconfigure $summary -buffering line
set report $out_dir/$session.rpt
close [open $report w]
set failed 0
set items 0

# One line per item, verdict first, so that the summary can be searched for FAIL.
proc item {passed kind name figure detail} {
  incr ::items
  if {!$passed} {
    incr ::failed
  }
  set line [format "%-4s  %-6s %-10s %-30s %10s  %s" [expr {$passed ? "PASS" : "FAIL"}] \
    $kind $::session $name $figure $detail]
  puts $::summary $line
  puts $line
}

proc finish {} {
  set line [format "checked %d items, %d failed: flat timing %s %s, %d s" \
    $::items $::failed $::stage $::session [expr {[clock seconds] - $::start}]]
  puts $::summary $line
  puts $line
  close $::summary
  exit [expr {$::failed > 0}]
}

proc ns {value} {
  return [format "%+.3f ns" $value]
}

# inputs
set missing {}
foreach file [concat $::env(LIB_FILES) $::env(TILE_NETLIST) $::env(TOP_NETLIST) \
    $::env(TILE_SPEF) $::env(TOP_SPEF) $::env(SDC_FILE) $::env(EXTRA_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
item [expr {$missing eq {}}] input files "[llength $missing] missing" [join $missing]
if {$missing ne {}} {
  finish
}
set out [open $report a]
puts $out "== inputs"
foreach file [concat $::env(TILE_NETLIST) $::env(TOP_NETLIST) $::env(TILE_SPEF) $::env(TOP_SPEF)] {
  puts $out "[clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]  $file"
}
close $out

# libraries and netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes trig_top} linked] || !$linked} {
  item 0 link trig_top failed "a module or cell is missing, see the log"
  finish
}

# Each tile instance must be the tile's netlist, never a timing view or a black box.
set unlinked {}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || [get_property $cell ref_name] ne "trig_tile" || ![get_property $cell is_hierarchical]
      || [llength [get_cells -quiet $tile/*]] == 0} {
    lappend unlinked $tile
  }
}
item [expr {$unlinked eq {}}] link "trig_tile instances" "[llength $unlinked] unlinked" \
  "[join $tiles ,] as hierarchical instances of [file tail $::env(TILE_NETLIST)] [join $unlinked]"
if {$unlinked ne {}} {
  finish
}

# parasitics
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  item 0 spef "read top" failed $message
  finish
}
foreach tile $tiles {
  if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} {
    item 0 spef "read $tile" failed $message
    finish
  }
}

# constraints
if {$stage eq "routed"} {
  set ::clock_tree_built 1
}
foreach sdc [concat $::env(SDC_FILE) $::env(EXTRA_SDC)] {
  if {[catch {read_sdc $sdc} message]} {
    item 0 sdc [file tail $sdc] failed $message
    finish
  }
}

# Drivers without parasitics. Nets that no timing check sees are left out: constants from tie
# cells, nets with no load, and before the tree the clock nets, whose delay is ideal then.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
proc load_count {pin} {
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $connected finish
  return $count
}

set counted {}
set skipped {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin ne "" && ([sta::pin_sim_logic_value $pin] in {0 1} || [load_count $pin] == 0
      || ([sta::is_clock $pin] && [sta::is_ideal_clock $pin]))} {
    lappend skipped $name
    continue
  }
  lappend counted $name
}
item [expr {$counted eq {}}] spef "unannotated drivers" [llength $counted] \
  "[llength $skipped] constant, unloaded or ideal clock drivers left out [lrange $counted 0 4]"
set out [open $report a]
puts $out "== unannotated drivers that count ([llength $counted])"
puts $out [join $counted \n]
puts $out "== unannotated drivers left out ([llength $skipped])"
puts $out [join $skipped \n]
close $out

# flip-flops by name, as synthesis names them; the SRAMs are no registers here
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    dict set registers [get_full_name $cell] $cell
  }
}
proc registers_matching {pattern {except {}}} {
  set found {}
  dict for {name cell} $::registers {
    if {[regexp $pattern $name] && ($except eq {} || ![regexp $except $name])} {
      lappend found $cell
    }
  }
  return $found
}
set hub_decision [registers_matching {^u_hub\.(broadcast_trigger|record_data\[[0-9]+\])\$}]
set hub_trigger [registers_matching {^u_hub\.broadcast_trigger\$}]
set hub_broadcast [registers_matching {^u_hub\.broadcast_} {^u_hub\.broadcast_(trigger|gap|window_length)}]
set hub_config [registers_matching {^u_hub\.broadcast_(gap|window_length)\[}]

# The crossings of each tile: counts to the hub's decision and record registers, the trigger
# to the claimed flags and count registers, the stage-3 broadcast to the input register, and
# the static gap and window length to the compare stages.
set crossings {}
foreach tile $tiles {
  set counts [registers_matching [format {^%s/count_[ab]\[} $tile]]
  set claimed [registers_matching [format {^%s/g_entry\[[0-9]+\]\.u_entry\.claimed\$} $tile]]
  set input [registers_matching [format {^%s/in_} $tile]]
  set inside [registers_matching [format {^%s/} $tile]]
  lappend crossings [list counts "$tile -> u_hub" $counts $hub_decision]
  lappend crossings [list trigger "u_hub -> $tile" $hub_trigger [concat $claimed $counts]]
  lappend crossings [list broadcast "u_hub -> $tile" $hub_broadcast $input]
  lappend crossings [list config "u_hub -> $tile" $hub_config $inside]
}

# worst path of each crossing
set out [open $report a]
foreach crossing $crossings {
  lassign $crossing kind name from to
  set path {}
  if {$from ne {} && $to ne {}} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1] 0]
  }
  if {$path eq {}} {
    item 0 $check "$kind $name" "no path" "[llength $from] launch and [llength $to] capture registers"
    continue
  }
  set slack [get_property $path slack]
  item [expr {$slack >= 0}] $check "$kind $name" [ns $slack] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  puts $out "== $check, $kind $name"
  close $out
  report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  set out [open $report a]
}
close $out

# worst path of every group
foreach group [lsort [sta::path_group_names]] {
  set path [lindex [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path eq {}} {
    continue
  }
  set slack [get_property $path slack]
  item [expr {$slack >= 0}] $check "all paths, group $group" [ns $slack] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
set out [open $report a]
puts $out "== $check, worst paths"
close $out
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 3 >> $report

if {$stage ne "routed"} {
  finish
}

# Tile input budgets. Each tile pin's data arrival, less the mean clock arrival over that tile's
# registers, must lie within the budget that the tile was closed on: the latest arrival at the
# slow corner under the -max budget, the earliest at the fast corner over the -min budget. The
# arrival is read at the cells that the pin drives inside the tile, a few ps past the pin, which
# errs late for the -max check and early for the -min check by that wire.
set budgets {}
set file [open $::env(TILE_BUDGETS)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
      $line -> value kind port]} {
    dict set budgets $port $kind $value
  }
}
close $file
item [expr {[dict size $budgets] > 0}] budget "tile inputs" "[dict size $budgets] ports" \
  "input budgets read from [file tail $::env(TILE_BUDGETS)]"

set clock_mid {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[dict exists $registers $name] && $early ne "" && $late ne "" && abs($late) < 1e3} {
    dict set clock_mid $name [expr {($early + $late) / 2}]
  }
}

proc pin_arrival {pin delay} {
  set found {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${delay}_$edge]
    if {$value ne "" && abs($value) < 1e3} {
      lappend found $value
    }
  }
  if {$found eq {}} {
    return {}
  }
  return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

set kind [expr {$delay eq "max" ? "max" : "min"}]
set out [open $report a]
puts $out "== tile inputs, $kind arrival after the tile's mean clock arrival, against the budget"
foreach tile $tiles {
  set mids {}
  dict for {name mid} $clock_mid {
    if {[string match "$tile/*" $name]} {
      lappend mids $mid
    }
  }
  if {$mids eq {}} {
    item 0 budget "$kind $tile" "no clock" "no register of $tile has a clock arrival"
    continue
  }
  set reference [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set worst {}
  set timed 0
  dict for {port limits} $budgets {
    if {![dict exists $limits $kind]} {
      continue
    }
    set budget [dict get $limits $kind]
    set arrival {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/$port] -filter "direction == input"] {
      if {[get_property $pin is_hierarchical] || [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      set value [pin_arrival $pin $delay]
      if {$value ne "" && ($arrival eq "" || ($delay eq "max" ? $value > $arrival : $value < $arrival))} {
        set arrival $value
      }
    }
    if {$arrival eq ""} {
      continue
    }
    incr timed
    set after [expr {$arrival - $reference}]
    set margin [expr {$delay eq "max" ? $budget - $after : $after - $budget}]
    puts $out [format "%-8s %-24s %7.3f ns  budget %7.3f ns  margin %+.3f ns" $tile $port $after $budget $margin]
    if {$worst eq {} || $margin < [lindex $worst 0]} {
      set worst [list $margin $port $after $budget]
    }
  }
  if {$worst eq {}} {
    item 0 budget "$kind $tile" "no arrival" "no input pin of $tile with a budget has an arrival"
    continue
  }
  lassign $worst margin port after budget
  item [expr {$margin >= 0}] budget "$kind $tile" [ns $margin] \
    [format "%d pins timed, worst %s at %.3f ns after the mean clock arrival %.3f ns, budget %.3f ns" \
      $timed $port $after $reference $budget]
}
close $out

# Skew is measured without the derates, as in the layout's own clock report, so it comes last.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# clock arrival at every core_clk flip-flop
set arrival_early {}
set arrival_late {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} {
    dict set arrival_early $name [get_property $pin arrival_min_rise]
    dict set arrival_late $name [get_property $pin arrival_max_rise]
  }
}
if {![dict size $arrival_early]} {
  item 0 skew "tiles and top" "no arrival" "no core_clk flip-flop clock pin has an arrival"
  finish
}

# earliest and latest clock arrival over the cells, and where they are
proc spread {cells} {
  set early {}
  set late {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::arrival_early $name]} {
      lappend early [list [dict get $::arrival_early $name] $name]
      lappend late [list [dict get $::arrival_late $name] $name]
    }
  }
  if {$early eq {}} {
    return {}
  }
  set first [lindex [lsort -real -index 0 $early] 0]
  set last [lindex [lsort -real -index 0 $late] end]
  return [list [lindex $first 0] [lindex $last 0] [lindex $first 1] [lindex $last 1] [llength $early]]
}

set out [open $report a]
puts $out "== clock arrival without derates, earliest and latest flip-flop"
foreach {level pattern} [concat top {^[^/]+$} [concat {*}[lmap tile $tiles {list $tile "^$tile/"}]]] {
  lassign [spread [registers_matching $pattern]] earliest latest first last count
  if {$count eq {}} {
    puts $out "$level has no core_clk flip-flop"
    continue
  }
  puts $out [format "%-8s %5d flops %.3f .. %.3f ns  %s .. %s" $level $count $earliest $latest $first $last]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $arrival_late]
set earliest [tcl::mathfunc::min {*}[dict values $arrival_early]]
set outside 0
foreach arrival [dict values $arrival_late] {
  if {$arrival > $earliest + $skew_limit} {
    incr outside
  }
}
puts $out [format "%d of %d flops later than %.3f ns, the earliest arrival plus %.1f ns" \
  $outside [dict size $arrival_late] [expr {$earliest + $skew_limit}] $skew_limit]
puts $out "== latest flip-flops"
foreach {name arrival} [lrange $ranked 0 39] {
  puts $out [format "%.3f ns  %s" $arrival $name]
}
close $out
report_clock_latency -clock core_clk -include_internal_latency -digits 3 >> $report

lassign [spread [dict values $registers]] earliest latest first last
set skew [expr {$latest - $earliest}]
item [expr {$skew <= $skew_limit}] skew "tiles and top" [format "%.3f ns" $skew] \
  [format "%.3f ns at %s, %.3f ns at %s" $earliest $first $latest $last]

# Skew between the ends of a crossing: the larger of the two extremes over every pair of
# launch and capture registers.
foreach crossing $crossings {
  lassign $crossing kind name from to
  set launch [spread $from]
  set capture [spread $to]
  if {$launch eq {} || $capture eq {}} {
    item 0 skew "$kind $name" "no arrival" "[llength $from] launch and [llength $to] capture registers"
    continue
  }
  lassign $launch launch_early launch_late
  lassign $capture capture_early capture_late
  set skew [expr {max(abs($capture_late - $launch_early), abs($launch_late - $capture_early))}]
  item [expr {$skew <= $skew_limit}] skew "$kind $name" [format "%.3f ns" $skew] \
    [format "launch %.3f .. %.3f ns, capture %.3f .. %.3f ns" $launch_early $launch_late $capture_early $capture_late]
}

# SRAM clock lead, in the functional mode. A read takes nearly the whole period, so each SRAM's
# clock pin must arrive ahead of the earliest flop that captures its read data, by 0.10 ns at the
# slow corner and by any amount at the fast one, and the tree plans 0.25 ns (flow/cts.tcl). The
# lead is read without derates, like the skew, from the late arrivals at the slow corner and the
# early ones at the fast corner.
set lead_floor [expr {$corner eq "slow" ? 0.10 : 0.0}]
if {$mode eq "func"} {
  set out [open $report a]
  puts $out "== SRAM clock lead over the earliest read-capture flop, without derates"
  set srams 0
  foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
      continue
    }
    incr srams
    set name [get_full_name $cell]
    set measured 0
    foreach clock_pin [get_pins -quiet [list $name/A_CLK $name/B_CLK]] {
      set port [string index [get_property $clock_pin lib_pin_name] 0]
      set capture {}
      foreach output [get_pins -quiet $name/${port}_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
          set flop [get_full_name [$load instance]]
          if {[get_property $load lib_pin_name] eq "D" && [dict exists $arrival_early $flop]} {
            dict set capture $flop 1
          }
        }
      }
      if {![dict size $capture]} {
        continue
      }
      incr measured
      set sram_arrival [get_property $clock_pin arrival_${delay}_rise]
      set first {}
      foreach flop [dict keys $capture] {
        set arrival [dict get [expr {$delay eq "max" ? $arrival_late : $arrival_early}] $flop]
        if {$first eq {} || $arrival < [lindex $first 0]} {
          set first [list $arrival $flop]
        }
      }
      if {$sram_arrival eq "" || abs($sram_arrival) >= 1e3} {
        item 0 lead "[get_full_name $clock_pin]" "no arrival" "the SRAM clock pin has no $delay arrival"
        continue
      }
      lassign $first flop_arrival flop
      set lead [expr {$flop_arrival - $sram_arrival}]
      puts $out [format "%-44s %6.3f ns  %3d flops from %6.3f ns  lead %+.3f ns  %s" [get_full_name $clock_pin] \
        $sram_arrival [dict size $capture] $flop_arrival $lead $flop]
      item [expr {$lead >= $lead_floor}] lead "SRAM [lindex [split $name .] 0] [lindex [split $name .] 1] $port" [ns $lead] \
        [format "clock pin at %.3f ns, earliest of %d capture flops at %.3f ns (%s), at least %.2f ns" \
          $sram_arrival [dict size $capture] $flop_arrival $flop $lead_floor]
    }
    if {!$measured} {
      item 0 lead "SRAM $name" "no capture" "no clock pin of the SRAM has flops on its read data"
    }
  }
  close $out
  item [expr {$srams == 12}] lead "SRAM count" $srams "SRAMs found in the top's netlist, 12 planned"
}

finish
