{
 "top": "iou_tile",
 "files": [
  "rtl/common/nms_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/recip_seed.sv",
  "rtl/common/recip.sv",
  "rtl/tile/iou_lane.sv",
  "rtl/tile/iou_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "iou_tile_tb",
  "files": [
   "tb/iou_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/tile_vectors"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload +tile=7",
   "+test=frames +tile=0",
   "+test=frames +tile=2 +seed=2 +shuffle +gaps",
   "+test=frames +tile=5 +seed=3 +spine=0",
   "+test=frames +tile=7 +seed=4 +spine=5 +verilator+rand+reset+2 +verilator+seed+7",
   "+test=resets +tile=0 +reset_length=1",
   "+test=resets +tile=0 +seed=6 +verilator+rand+reset+2 +verilator+seed+9"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/nms_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/Makefile",
  "sdc": [
   "constraints/iou_tile.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "The Computation of Transcendental Functions on the IA-64 Architecture"
  ]
 }
}