# trig_tile: window tile, hardened once and placed four times in trig_top
include = "signoff/trig_tile.limits.toml"
design = "designs/trig_tile.json"

[files]
synth = "build/trig_tile/synth/trig_tile.v"
def = "build/trig_tile/final/trig_tile.def"
gds = "build/trig_tile/final/trig_tile.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/trig_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_tile_shift.sdc"]

# The top's SRAMs, which the tile's bench simulates around it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# port budgets
# Inputs: release 3.1's budgets less 0.2 ns at the 6.206 ns period, which release 3.1's routed top
# kept by at least 0.47 ns, after the mean clock arrival over the tile's flops. The counts leave
# tile flops and have 4.8 ns outside.
[[timing.port]]
name = ["hit_time*", "hit_string*", "hit_floor_delay*", "hit_row*"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["hit_valid", "write_tile*", "write_entry*", "window_clear"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "tile_index*"
modes = ["func"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = "trigger"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["gap*", "window_length*"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["count_a*", "count_b*"]
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low and leaves scan_in unread"

# structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan interface is declared alike at both levels; the tile has no reset synchronizer, so test mode changes nothing inside it"

# Power is judged on the sustained part of the workload, where all four streams are backlogged.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The tile's share of the power goal: release 2.0's energy per cycle (25.29 mW at 6.4 ns, 80% of
# release 1.2's 31.62 mW on the same window, run B1) at the 6.206 ns clock.
[[goal]]
figure = "power_mw"
max = 26.08
