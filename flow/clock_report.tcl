# Clock arrivals: the spread over every register of the level, tiles counted with their own
# tree from the timing view, and each SRAM's clock pins against the flops that capture its read
# data. Written to REPORT. The spread is reported with the derates and then without them, which
# the requirements' skew means, so this comes last in a session.

proc clock_report {report} {
  set out [open $report w]

  foreach derated {1 0} {
    if {!$derated} {
      foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
      }
    }
    foreach corner $::corners {
      puts $out "== register clock arrival at $corner, tiles with their internal tree, [expr {$derated ? {with} : {without}}] derates"
      with_output_to_variable text {
        report_clock_latency -clock core_clk -include_internal_latency -corner $corner
      }
      puts $out $text
    }
  }

  # tiles against the top's own registers
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm core_clk] ne "NULL"} {
      set pin [get_pins [$inst getName]/core_clk]
      puts $out [format "%s/core_clk arrival %.3f ns late, %.3f ns early, worst corners" [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }

  # SRAM clock pins against their read-capture flops
  foreach inst [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set captures {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [is_flop [[$load getInst] getMaster]]} {
          lappend captures [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
        }
      }
    }
    if {$captures eq {}} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < -1e6} {
          continue
        }
        puts $out [format "%-40s %-6s %.3f ns, read-capture flops %.3f ns (%d), SRAM later by %+.3f ns" \
          [$inst getName] [[$iterm getMTerm] getName] $arrival $mean [llength $captures] [expr {$arrival - $mean}]]
      }
    }
  }
  close $out
}
