# trig_top: feeders, merge, table, hub, queue and registers around four placed trig_tile
include = "signoff/trig_top.limits.toml"
design = "design.json"

# The decks of a die this size run longer than the default time-outs allow.
patience = 3

[files]
synth = "build/trig_top/synth/trig_top.v"
def = "build/trig_top/final/trig_top.def"
gds = "build/trig_top/final/trig_top.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/trig_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_top_shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "trig_tile"
lef = "build/trig_tile/views/trig_tile.lef"
gds = "build/trig_tile/final/trig_tile.gds"
# The tile's timing views rest on the parasitics that sign-off's extraction also gives.
lib = { slow = "build/trig_tile/extracted/views/trig_tile_slow.lib", typical = "build/trig_tile/extracted/views/trig_tile_typ.lib", fast = "build/trig_tile/extracted/views/trig_tile_fast.lib" }

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer passes its pin straight to the domain's reset net, so that the synchronizer flops can shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins asserted at any time; the core pin is sampled by two flops and the fabric pin clears a two-flop release synchronizer"

# handshakes between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_command.request_level", "u_command.answer_level", "u_copy.request_level", "u_copy.answer_level"]
reason = "four-phase request and acknowledge levels of the configuration, table and counter commands and of the copy after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.core_ready", "u_regs.fabric_ready"]
reason = "ready levels of each domain, seen by the other through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_command.g_request_hold.request_hold", "u_command.response_hold", "u_copy.response_hold"]
reason = "holding registers without reset, loaded at the request or at the answer and read only while the synchronized request or acknowledge says they are stable"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low and leaves the top's scan_in unread"

# decks
# The kit's extra rules take over an hour on a die of this size, so they are left out, as at a
# release. The main rules run on every sign-off.
[decks]
extra_rules = false

# structure
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes 32-bit accesses only, so the byte address bits carry nothing; an AHB-Lite slave may ignore the burst type and the protection control; a sequential transfer is served as a non-sequential one, so only htrans[1] is read"

# Power is judged on the sustained part of the workload, where all four streams are backlogged.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 2.0's energy per cycle for the block (the top with its four tiles): 159.47 mW at 6.4 ns,
# 80% of release 1.2's 199.34 mW on the same window (run B1), is 164.45 mW at the 6.206 ns clock.
[[goal]]
figure = "power_mw"
max = 164.45
