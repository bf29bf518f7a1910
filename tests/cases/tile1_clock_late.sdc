# u_tile1 clocked 0.9 ns late, beyond the 0.6 ns allowed between tiles and top
set_clock_latency 0.9 [get_pins u_tile1/core_clk]
