{
 "top": "nms_top",
 "files": [
  "rtl/common/nms_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/exp2_neg.sv",
  "rtl/common/exp2_table.sv",
  "rtl/common/recip.sv",
  "rtl/common/recip_seed.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_256x32.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/tile/iou_lane.sv",
  "rtl/tile/iou_tile.sv",
  "rtl/top/back_end.sv",
  "rtl/top/decay_unit.sv",
  "rtl/top/fe_box_decoder.sv",
  "rtl/top/fe_exp_lane.sv",
  "rtl/top/fe_max16.sv",
  "rtl/top/fe_score_filter.sv",
  "rtl/top/fe_sigmoid.sv",
  "rtl/top/fe_snapshot.sv",
  "rtl/top/fe_stream_input.sv",
  "rtl/top/fe_survivor_buffer.sv",
  "rtl/top/feeder.sv",
  "rtl/top/front_end.sv",
  "rtl/top/nms_top.sv",
  "rtl/top/output_unit.sv",
  "rtl/top/radix_sorter.sv",
  "rtl/top/reg_active.sv",
  "rtl/top/reg_block.sv",
  "rtl/top/reg_counters.sv",
  "rtl/top/reg_decay_divider.sv",
  "rtl/top/reg_event_counter.sv",
  "rtl/top/reg_port.sv",
  "rtl/top/reg_scale_multiplier.sv",
  "rtl/top/reg_staging.sv",
  "rtl/top/spine.sv",
  "rtl/top/store_control.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "cfg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "nms_top_tb",
  "files": [
   "tb/nms_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=2",
   "+test=backpressure +seed=5 +cfg_phase_ps=2222",
   "+test=shapes",
   "+test=config",
   "+test=core_reset",
   "+test=core_reset +cfg_phase_ps=4321 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=cfg_reset +cfg_phase_ps=3777",
   "+test=resets_apply +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=resets_reload +cfg_phase_ps=3210 +verilator+rand+reset+2 +verilator+seed+4",
   "+test=resets_read +cfg_phase_ps=577 +verilator+rand+reset+2 +verilator+seed+5",
   "+test=review"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/nms_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "iou_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/Makefile",
  "sdc": [
   "constraints/nms_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "rescore_lane_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "The Computation of Transcendental Functions on the IA-64 Architecture"
  ]
 }
}