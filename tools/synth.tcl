# gatesyn script: one level at the slow corner (gatesyn tools/synth.tcl NAME VALUE ..)
array set option {threads 1 boxes {} box_libs {}}
array set option $argv
foreach name {top files sdc out} {
    if {![info exists option($name)]} {
        error "synth.tcl: give '$name'"
    }
}
set out $option(out)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $option(threads)

# libraries
# The standard cells go first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
foreach view $option(box_libs) {
    read_liberty $view
}

# The technology LEF gives real wire values, in place of the library's wire load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells that must not appear
# Scan flops come in with the flow's scan swap, and delay cells with hold repair. The
# netlist has no latches, tri-states or ungated-test clock gates, and no flop with a Q_N
# output, so that every flop has a scan twin with the same pins.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources
set list [open $option(files)]
set sources [split [string trim [read $list]] "\n"]
close $list
set box_words {}
foreach box $option(boxes) {
    lappend box_words -blackbox $box
}
read_rtl -top $option(top) {*}$box_words {*}$sources

# registers
# Keep every register with its own name and polarity, also constant and equal ones, so that
# sign-off's register-by-register RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the registers' mean clock arrival, so the estimated tree must not
# be taken off the port paths. A zero latency makes port delays count from the register edge.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# results
write_netlist $out/$option(top).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 3 > $out/estimate.txt
report_checks -path_count 3 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

# counts: all cells, and logic cells without buffers and ties
set all 0
set logic 0
set registers 0
foreach cell [get_cells *] {
    incr all
    set name [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_tie* $name]} {
        continue
    }
    incr logic
    if {[string match sg13g2_dfrbpq_* $name]} {
        incr registers
    }
}
set counts [open $out/counts.txt w]
puts $counts "cells $all"
puts $counts "logic_cells $logic"
puts $counts "flops $registers"
puts $counts "worst_slack_ns [format %.3f [worst_slack -max]]"
close $counts
