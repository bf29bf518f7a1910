# Shared start of every stage: libraries, then the netlist or the previous stage's database.

# threads
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Stages after placement time the slow and the fast corner together, so that hold is repaired
# where it is tightest.
set corners {}
if {[info exists ::env(FAST_LIB_FILES)]} {
  set corners {slow fast}
  define_corners {*}$corners
}

# libraries and design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
if {$corners eq {}} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Wire and via resistance as sign-off extracts it
# The platform's settings give the vias 2 ohm a cut, against 20 in the technology LEF that
# sign-off's extraction reads, and the wires up to ten times the LEF's sheet resistance to make
# up for it. Repair, the clock tree and the router's own extraction then see the wrong RC, so we
# put back the LEF's figures: sheet resistance over the minimum width, in kohm per um, and the
# resistance of one cut. The capacitance per um is the platform's, given again because OpenROAD
# sets a layer's capacitance to 0 when only its resistance is given. The average wire figures
# that placement estimates with stay the platform's too: taken from Metal3 instead, they gave the
# top's placement four times the negative slack and half as many repair buffers again.
foreach {layer sheet width capacitance} {
    Metal1 0.135 0.16 1e-10
    Metal2 0.103 0.20 1.69121e-04
    Metal3 0.103 0.20 1.82832e-04
    Metal4 0.103 0.20 1.66454e-04
    Metal5 0.103 0.20 8.57431e-05} {
  set_layer_rc -layer $layer -resistance [expr {$sheet / $width / 1000.0}] -capacitance $capacitance
}
foreach {via cut} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$cut / 1000.0}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# A flip-flop has a clock and a data pin; clock gates and latches have neither pair.
proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# scan flop of the kit, with an asynchronous reset like the design's flops
set scan_flop sg13g2_sdfrbpq_1
set scan_master [[ord::get_db] findMaster $scan_flop]
