include = ["signoff/nms_top.limits.toml", "signoff/nms_top.power.toml"]
design = "designs/nms_top.json"
patience = 4

# The tile's routed views; CI, which has only the placed tile, passes
# -D tile_views=build/iou_tile/abstract.
[vars]
tile_views = "build/iou_tile/views"

# The tile's sign-off run, whose power each copy counts. Run the whole tile
# check to its end first: a tile run still in progress, or one with --only,
# leaves the tiles at 0 mW, since their Liberty has no power.
tile_run = "build/signoff/iou_tile"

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
report = "$tile_run/report.json"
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

# Netlist facts that the interface specification asks for
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 15:14 of each box coordinate (x1, y1, x2, y2) are zero: Q12.2 pixels (doc/interface.rst, Output stream)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "a byte address whose bits 1:0 are ignored (doc/interface.rst, Ports)"

# Clock-domain crossings (doc/plan.rst, Crossings): every crossing is a
# synchronized qualifier in front of a held bus, and every qualifier passes a
# sync_2ff.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_loaded", "u_reg_block.load_req", "u_reg_block.load_ack", "u_reg_block.count_req", "u_reg_block.count_ack", "u_reg_block.core_reset_q"]
reason = "the four-phase apply (load_req, load_ack) and counter-read (count_req, count_ack) handshakes and the cfg_loaded and core-reset status levels"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each asynchronous reset input reaches only its reset synchroniser (doc/plan.rst, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "with scan_mode at 1 the reset synchronisers are bypassed, so the tester drives the registers' resets from the pins (doc/interface.rst, Scan)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.staging_set"]
reason = "the staging set, frozen from the apply until load_ack falls; the core copies it on the synchronised load_req"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.count_select"]
reason = "the counter index, held while count_req is high; the core takes its snapshot on the synchronised count_req"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.count_snapshot"]
reason = "the counter snapshot, held by the core while count_ack is high; the register port reads it on the synchronised count_ack"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the functional mode false-paths the scan inputs and holds scan_en at 0, so the tiles' SI pins do not take them (tests/scan_paths proves it on the netlist)"
