# Scan swap: every flip-flop becomes the scan flop, in place, before the grid is built.

source $::env(FLOW_DIR)/load.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set inverter [[ord::get_db] findMaster sg13g2_inv_1]

# Until the chains are stitched each flop shifts its own output back in, so no input floats.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [$master findMTerm SCE] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SET_B] ne "NULL"} {
    error "scan swap: [$inst getName] ([$master getName]) has a set pin, which $::scan_flop lacks"
  }
  set name [$inst getName]
  array unset net
  foreach iterm [$inst getITerms] {
    set net([[$iterm getMTerm] getName]) [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B Q} {
    if {[info exists net($pin)] && $net($pin) ne "NULL"} {
      [$flop findITerm $pin] connect $net($pin)
    }
  }
  if {![info exists net(Q)] || $net(Q) eq "NULL"} {
    set net(Q) [odb::dbNet_create $block ${name}_q]
    [$flop findITerm Q] connect $net(Q)
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect $net(Q)

  # the scan flop has no inverted output
  if {[info exists net(Q_N)] && $net(Q_N) ne "NULL"} {
    set buffer [odb::dbInst_create $block $inverter ${name}_qn]
    [$buffer findITerm A] connect $net(Q)
    [$buffer findITerm Y] connect $net(Q_N)
    incr inverted
  }
  incr swapped
}
puts "scan swap: $swapped flops now $::scan_flop, $inverted inverted outputs rebuilt"

save_stage 2_2_scan
