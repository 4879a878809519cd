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
