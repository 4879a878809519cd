include = "signoff/iou_tile.limits.toml"
design = "designs/iou_tile.json"

[files]
synth = "build/iou_tile/1_synth.v"
odb = "build/iou_tile/6_final.odb"
gds = "build/iou_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iou_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iou_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by script after placement; scan_out is tied low in the RTL"

# Port budgets: every tile port is registered at the tile edge and faces a
# spine register in the top, which takes 70% of the period (doc/plan.rst,
# "Tile port budgets").
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top's SRAMs, which the tile's bench (the top's bench) simulates
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]
