# Hand-off SDC of one mode, with the port budgets' reference written out as a register clock pin.

set ::clock_tree_built 1
set design $::env(DESIGN_NAME)
set corners $::env(CORNERS)
set source_sdc $::env(SOURCE_SDC)
set handoff_sdc $::env(HANDOFF_SDC)

# routed database with every corner's libraries and parasitics
read_db $::env(INPUT_DB)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE_$corner)
}
read_sdc $source_sdc

set file [open $source_sdc]
set text [read $file]
close $file

# reference pin of each clock
# With every corner loaded, at_mean_arrival takes the register clock pin whose arrival lies
# nearest the mean at every corner at once, so one pin serves all three views.
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival ([^\]\s]+)\]} $text] {
  if {[dict exists $references $clock]} {
    continue
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "handoff_sdc: at_mean_arrival $clock gave no reference pin ($words)"
  }
  set pin [get_full_name [lindex $words 3]]
  dict set references $clock $pin
  puts "reference $clock: $pin"
  foreach corner $corners {
    puts [format "mean arrival of %s at %s: %.4f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    report_arrival -scene $corner -digits 4 [lindex $words 3]
  }
}
if {![dict size $references]} {
  error "handoff_sdc: $source_sdc calls at_mean_arrival nowhere"
}

# sign-off's SDC procedures
if {[regsub -line {^source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n} $text {} text] != 1} {
  error "handoff_sdc: no line of $source_sdc sources sign-off's SDC procedures"
}

# The layout is routed, so the clocks are propagated.
set tree {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n[ \t]*(set_propagated_clock \[all_clocks\])\n\}}
if {[regsub $tree $text {\1} text] != 1} {
  error "handoff_sdc: no clock_tree_built block in $source_sdc"
}

# budgets against the reference pins
set lines {}
set noted 0
foreach line [split $text \n] {
  if {[string match {*\[at_mean_arrival *} $line] && !$noted} {
    lappend lines "# Port budgets count from one register clock pin of each clock, the one whose arrival lies"
    lappend lines "# nearest the clock's mean at every corner ([join $corners {, }]) in ${design}'s routed database,"
    lappend lines "# as sign-off picks it."
    set noted 1
  }
  dict for {clock pin} $references {
    set line [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
  }
  lappend lines $line
}
set lines [linsert $lines 1 "# Hand-off copy of [file tail $source_sdc], written by flow/handoff_sdc.tcl from the routed layout."]
set text [join $lines \n]

foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff} {
  if {[string first $word $text] >= 0} {
    error "handoff_sdc: $word is left in the hand-off copy of $source_sdc"
  }
}

set file [open $handoff_sdc.new w]
puts -nonewline $file $text
close $file
file rename -force $handoff_sdc.new $handoff_sdc
puts "handoff_sdc: wrote $handoff_sdc"
