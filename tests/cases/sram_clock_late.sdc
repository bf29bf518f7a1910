# u_feeder1.u_sram_low clocked late: the buffer that drives its clock pin takes ten times its delay
set pin [get_pins u_feeder1.u_sram_low.u_macro/B_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_timing_derate -early 10.0 -cell_delay [get_cells -of_objects $driver]
set_timing_derate -late 10.0 -cell_delay [get_cells -of_objects $driver]
