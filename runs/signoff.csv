name,figure,value
iou_tile,cell_area_um2,4569.60528
iou_tile,core_area_um2,7862.1192
iou_tile,die_area_um2,8266.86
iou_tile,excepted_endpoints,0
iou_tile,exceptions,1
iou_tile,hold_slack_ns,0.00238
iou_tile,period_ns,0.889
iou_tile,power_mw,11.601306
iou_tile,setup_slack_ns,0.000407
iou_tile,synth_cells,22762
iou_tile,timed_endpoints,29804
iou_tile,wire_length_um,252614.648
nms_top,bench_iou_lanes,1
nms_top,bench_rescore_cycles,8160
nms_top,cell_area_um2,9193.62312
nms_top,core_area_um2,103228.38288
nms_top,die_area_um2,105102.67104
nms_top,excepted_endpoints,3035
nms_top,exceptions,18
nms_top,hold_slack_ns,0.001262
nms_top,max_delays_ns,15.889
nms_top,period_ns,0.889
nms_top,power_mw,139.00278
nms_top,rescore_lane_cycles,8160
nms_top,setup_slack_ns,0.002292
nms_top,synth_cells,59267
nms_top,timed_endpoints,49859
nms_top,wire_length_um,463313.704
