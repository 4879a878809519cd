include = "signoff/nms_top.limits.toml"
design = "designs/nms_top.json"
patience = 4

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
