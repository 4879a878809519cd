include = ["signoff/nms_top.limits.toml", "signoff/nms_top.power.toml"]
design = "designs/nms_top.json"
patience = 4

# The tile's routed views; CI, which has only the placed tile, passes
# -D tile_views=build/iou_tile/abstract.
[vars]
tile_views = "build/iou_tile/views"

[files]
synth = "build/nms_top/1_synth.v"
odb = "build/nms_top/6_final.odb"
gds = "build/nms_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nms_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nms_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by script after placement; scan_out is tied low in the RTL"


# Ports that the specification's budgets leave out: clocks, resets and test
# pins in the functional mode, and the functional pins in the shift mode,
# where they keep their functional budgets in ns against the 10 ns clocks.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The tile as a hardened block, with the views of its own flow
[[macro]]
name = "iou_tile"
lef = "$tile_views/iou_tile.lef"
gds = "build/iou_tile/6_final.gds"
lib = { slow = "$tile_views/iou_tile_SS.lib", typical = "$tile_views/iou_tile_TT.lib", fast = "$tile_views/iou_tile_FF.lib" }

[[coverage.exclude]]
module = "iou_tile"
text = ["% IOU_LANES == bank"]
reason = "with IOU_LANES = 1 every column falls in bank 0, so the bank match is always true; the other arm serves two lanes"

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_n : hold2_q"]
reason = "the reset bypass acts only in scan test mode; functional runs hold scan_mode at 0"
