# Power grid: Metal1 rails, TopMetal straps, SRAM and tile hook-ups at the top.

source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width 2.2
set strap_pitch 75.6

if {$::env(DESIGN_NAME) eq "trig_tile"} {

  # supply pins on TopMetal1, where the top's TopMetal2 straps land
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

} else {

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # SRAM supply pins run upright on Metal4: cross them with Metal5 and drop from TopMetal1
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend srams [[$inst getMaster] getName]
    }
  }
  define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch 10.0 -offset 5.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  # tiles bring their supply pins on TopMetal1 up to the TopMetal2 straps
  define_pdn_grid -name tile -macro -instances {u_tile0 u_tile1 u_tile2 u_tile3} -grid_over_boundary
  add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}
}

pdngen

save_stage 2_3_pdn
