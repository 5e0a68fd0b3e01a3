include = "signoff/hsc_tile.limits.toml"
design = "designs/hsc_tile.json"
patience = 3

[files]
synth = "build/hsc_tile/synth.v"
odb = "build/hsc_tile/final.odb"
gds = "build/hsc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsc_tile_shift.sdc"]

# Drivers and loads, both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Half the period on each side, since every tile port is registered at both ends
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports are added to chains in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The top's SRAMs, simulated in the top's bench around the tile
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Die area at RTL freeze, 91.584 x 86.4 um
[[goal]]
figure = "die_area_um2"
max = 7912.9
