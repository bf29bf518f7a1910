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
