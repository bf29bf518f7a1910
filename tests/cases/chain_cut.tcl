# Bad input for the floorplan check: the stitched tile with the scan data pin of one flop in the
# middle of chain 1 left open. The check must fail on the chains.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
    continue
  }
  set net [$scan_data getNet]
  set from_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      set from_flop 1
    }
  }
  if {$from_flop} {
    set cut [$inst getName]
    $scan_data disconnect
    break
  }
}
if {$cut eq ""} {
  error "chain_cut: no scan data pin driven by a flop"
}
puts "chain_cut: SCD of $cut left open"
write_def $::env(BAD_DEF)
