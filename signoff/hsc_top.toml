include = ["signoff/hsc_top.limits.toml", "signoff/hsc_top_power.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/hsc_top/synth.v"
odb = "build/hsc_top/final.odb"
gds = "build/hsc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsc_top_shift.sdc"]

# Drivers and loads, both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan ports in the functional mode, a fifth of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

# Every port in scan shift, half the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Own models, since the kit's OR a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Hardened tile
[[macro]]
name = "hsc_tile"
lef = "build/hsc_tile/hsc_tile.lef"
gds = "build/hsc_tile/final.gds"
lib = { slow = "build/hsc_tile/hsc_tile_ss.lib", fast = "build/hsc_tile/hsc_tile_ff.lib", typical = "build/hsc_tile/hsc_tile_tt.lib" }

# Scan ports are added to chains in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# AHB-Lite inputs that single-word transfers do not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "each transfer is answered on its own, so burst type, protection and SEQ against NONSEQ change no response (interface, AHB-Lite port)"

# Crossings between clk and hclk, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb.request", "u_ctrl.u_ahb.u_reset_status_sync.stage_last", "u_ctrl.u_bus.acknowledge", "u_ctrl.u_bus.event_toggle", "u_ctrl.u_bus.reset_status"]
reason = "request, acknowledge, reset status and event toggles each enter a two-stage synchronizer of the other domain (specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage_first"]
modes = ["func"]
reason = "asynchronous reset pin into the clk domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ctrl.u_hreset_sync.u_sync.stage_first"]
modes = ["func"]
reason = "asynchronous reset pin into the hclk domain's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb.held_address", "u_ctrl.u_ahb.held_write", "u_ctrl.u_ahb.held_write_data"]
reason = "held stable while the request is high; the clk side loads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_bus.response_data", "u_ctrl.u_bus.response_error"]
reason = "held while the acknowledge is high; the hclk side loads them only after its synchronized acknowledge"
