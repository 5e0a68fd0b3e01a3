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

# Die area at RTL freeze, 430.92 x 203.04 um
[[goal]]
figure = "die_area_um2"
max = 87494.0
