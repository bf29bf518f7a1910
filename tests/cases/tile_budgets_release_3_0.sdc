# Release 3.0's tile input budgets for a few broadcast, configuration and trigger pins, in the form
# that the timing tool writes. The routed top brings the broadcast pins later than this, so the
# flat budget check must fail on them.
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {hit_row[83]}]
set_input_delay 1.6000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {hit_row[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {hit_time[47]}]
set_input_delay 1.6000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {hit_time[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {window_length[8]}]
set_input_delay 1.6000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {window_length[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {trigger}]
set_input_delay 1.6000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {trigger}]
