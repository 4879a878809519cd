Runs
====

Each row is one run of the flow that decided something. Up to placement,
WNS, TNS and hold are at the SS corner with parasitics estimated from
placement and ideal clocks, and hold is not repaired. From the clock tree on,
clocks are propagated, WNS and TNS are at SS and hold is the worst of SS and
FF. Overflow and DRC counts come with routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-01
     - iou_tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,418 (38,709 cells)
     - :doc:`tile-01-trial-synthesis`
   * - tile-02
     - iou_tile
     - placement
     - -278.4
     - -719.2
     - -7.4
     - \-
     - \-
     - 6,592
     - :doc:`tile-02-scan-enable`
   * - tile-03
     - iou_tile
     - placement
     - -68.5
     - -59.8
     - -7.4
     - \-
     - \-
     - 6,686
     - :doc:`tile-03-repair-passes`
   * - tile-04
     - iou_tile
     - placement
     - -72.8
     - -65.0
     - -7.3
     - \-
     - \-
     - 6,725
     - :doc:`tile-04-placed`
   * - tile-05
     - iou_tile
     - placement
     - -45.0
     - -1.27
     - 18.5
     - \-
     - \-
     - 4,607
     - :doc:`tile-05-one-lane`
   * - tile-06
     - iou_tile
     - placement
     - -17.7
     - -0.046
     - 18.6
     - \-
     - \-
     - 4,517
     - :doc:`tile-06-return-reset`
   * - tile-07
     - iou_tile
     - clock tree, before repair
     - -59.6
     - -2.37
     - -55.6 (SS)
     - \-
     - \-
     - 4,690
     - :doc:`tile-07-scan-and-tree`
   * - tile-08
     - iou_tile
     - clock tree, repaired
     - -20.9
     - -0.371
     - 4.9
     - \-
     - \-
     - 4,859
     - :doc:`tile-08-hold-margin`
   * - tile-09
     - iou_tile
     - detailed route, stopped in its second pass
     - -53.5 (global route)
     - -1.650
     - -3.9
     - 0
     - 16,465
     - 4,913
     - :doc:`tile-09-first-route`
   * - top-01
     - nms_top
     - global route
     - -466
     - -5.97
     - -7.4
     - 0
     - \-
     - 3,548 (25,468 cells, stand-in RTL)
     - :doc:`top-01-standin-floorplan`
   * - top-02a
     - nms_top
     - placement
     - -466.7
     - -305.2
     - 21.3
     - \-
     - \-
     - 9,114 (66,747 cells)
     - :doc:`top-02-measured-west-region`
   * - top-02b
     - nms_top
     - global route
     - -115.9
     - -4.0
     - 22.4
     - 12,854
     - \-
     - 9,096 (66,732 cells)
     - :doc:`top-02-measured-west-region`
   * - top-03
     - nms_top
     - global placement
     - -1,866.5
     - -628.2
     - -186.6
     - \-
     - \-
     - 8,339 (58,109 cells)
     - :doc:`top-03-one-lane-spine`
   * - top-04
     - nms_top
     - global route
     - -73.1 (+0.2 placed)
     - -3.44 (0 placed)
     - 30.5
     - 0
     - \-
     - 8,378 (58,232 cells)
     - :doc:`top-04-measured-spine`
   * - top-05
     - nms_top
     - global route, repaired
     - +0.01 (-44.8 unrepaired)
     - 0 (-1.92 unrepaired)
     - 30.5
     - 0
     - \-
     - 8,381 (58,243 cells)
     - :doc:`top-05-route-layers`
   * - tile-10
     - iou_tile
     - routed, ECO, GDS, whole sign-off run
     - -5.7 (signoff, func SS)
     - -0.020 (signoff)
     - -15.6 (signoff, shift FF)
     - 0
     - 0 router, 0 deck
     - 4,610 (28,081 cells)
     - :doc:`tile-10-split-and-route`
   * - tile-11
     - iou_tile
     - routed, ECO, GDS, whole sign-off run (kept aside)
     - -5.0 (signoff, func SS)
     - -0.031 (signoff)
     - -27.0 (signoff, func FF)
     - 0
     - 0 router, 0 deck
     - 4,612 (28,097 cells)
     - :doc:`tile-11-shift-hold-and-fresh-route`
   * - tile-12
     - iou_tile
     - routing ECO, GDS, whole sign-off run (database of record)
     - -6.8 (signoff, func SS)
     - \-
     - +4.0 (signoff, both modes)
     - 0
     - 0 router, 0 deck
     - 4,618 (28,185 cells)
     - :doc:`tile-12-routing-eco`
   * - top-06
     - nms_top
     - clock tree; global route stopped
     - -432.7 (scan_in[7], SDC fixed since)
     - -2.81
     - +4.5 (12,555 hold buffers)
     - not converged
     - \-
     - 71,542 cells
     - :doc:`top-06-scan-and-tree`
   * - top-07
     - nms_top
     - routed (8 passes), GDS, views, whole sign-off run (SIGNOFF FAIL)
     - -497 (signoff, func SS; -258.6 at global route)
     - \-
     - -7.5 (signoff, func FF); -130 (shift SS)
     - 0
     - 35 router; 80,945 + 24 deck
     - 8,962.5 (54,085 cells)
     - :doc:`top-07-balanced-tree-and-route`

   * - tile-13
     - iou_tile
     - fresh route from synthesis, finished from the route, GDS, views,
       whole sign-off run (SIGNOFF OPEN)
     - -17.3 (signoff, func SS)
     - -0.150 (signoff)
     - -4.6 (signoff, both modes)
     - 0
     - 0 router, 0 deck
     - 4,612 (28,097 cells)
     - :doc:`tile-13-fresh-route`
   * - tile-14
     - iou_tile
     - clock leaves of 20 um, one mode a session, routed (7 passes), swap
       ECO, GDS, views, whole sign-off run (SIGNOFF FAIL on ir only)
     - +0.16 (signoff, func SS)
     - 0.0 (signoff)
     - +0.86 (signoff, func FF)
     - 0
     - 0 router, 0 deck
     - 4,623.3 (28,182 cells)
     - :doc:`tile-14-clock-leaves`
   * - top-08
     - nms_top
     - fresh build, clock trunks on M4 to M7, routed (7 passes), GDS,
       views, whole sign-off run (SIGNOFF FAIL)
     - -145.4 (signoff, func SS)
     - -3.02 (signoff)
     - -26.9 (signoff, func FF); -51.3 (shift SS)
     - 0
     - 29 router, 0 deck (219 of 1,095 windows)
     - 8,864.3 (54,085 cells)
     - :doc:`top-08-clock-layers`
   * - top-09
     - nms_top
     - new grid, fenced reset synchronizers, one mode a session; routed
       (7 passes, 26.1 GB peak); the swap ECO stopped on a port
     - -2,165.6 (route, extracted; shift-session delay cells)
     - \-
     - -11.9 (route, extracted)
     - 0
     - 4 router (3 at SRAM pins)
     - \- (65,363 cells)
     - :doc:`top-09-grid-and-resets`
   * - tile-15
     - iou_tile
     - north M6 pair, free side margins, register swaps in the ECO; routed
       (8 passes), GDS, views, whole sign-off run (SIGNOFF PASS)
     - +0.62 (signoff, func SS)
     - 0.0 (signoff)
     - +0.42 (signoff, FF)
     - 0
     - 0 router, 0 deck
     - 4,617.4 (28,119 cells)
     - :doc:`tile-15-north-straps`
   * - top-10
     - nms_top
     - shift repair on the scan pins only, SRAM tiers apart; global route
       overflowed and its hold repair stopped (GRT-0232)
     - -160.5 (global route, unrepaired)
     - -10.99
     - -139.7 (global route, unrepaired)
     - 145
     - \-
     - \- (63,069 cells)
     - :doc:`top-10-scan-pin-repair`
   * - top-11
     - nms_top
     - spine above tiles 0 and 1 capped at 30% in global placement; routed
       (7 passes), swap ECO, GDS, whole sign-off run (SIGNOFF FAIL)
     - -117.1 (signoff, func SS); shift -228.6
     - -0.80
     - -22.4 (signoff, FF)
     - 0
     - 0 router, 0 deck
     - 9,045.5 (63,214 cells)
     - :doc:`top-11-spine-cap`
   * - top-12
     - nms_top
     - clock trunk in the flow, on run top-11's placement; global route
       (detailed route stopped in its first pass)
     - -156.8 (global route)
     - -8.26
     - +5.1 (global route)
     - 0
     - \-
     - \- (61,739 cells)
     - :doc:`top-12-clock-trunk`
   * - top-13
     - nms_top
     - scan pins out of the functional hold repair, tie cells split, on run
       top-12's tree; routed (7 passes), swap ECO, GDS, whole sign-off run
       (SIGNOFF FAIL: structure; open slack, clocks, electrical)
     - -66.4 (signoff, func SS); shift -39.0
     - -1.32
     - -21.8 (signoff, FF)
     - 0
     - 0 router, 0 deck
     - 8,885.6 (61,920 cells)
     - :doc:`top-13-scan-pins-in-shift`
   * - top-14
     - nms_top
     - row-bus side registers kept apart, a buffer for each tile pin, wide
       leaves split, hold margin 20 ps; from synthesis, routed (7 passes),
       swap ECO, GDS, whole sign-off run (SIGNOFF OPEN: clocks, electrical)
     - +0.2 (signoff, func SS); shift +374.3
     - 0.00
     - +0.0 (signoff, FF)
     - 0
     - 0 router, 0 deck
     - 9,121.0 (63,759 cells)
     - :doc:`top-14-row-registers-and-tile-buffers`
   * - top-15
     - nms_top
     - trial of the trunk's fix for sinks left on the tap nets, on run
       top-14's placement; tree stage, stopped during global route
     - -5.9 (tree stage)
     - -0.03
     - \-
     - \-
     - \-
     - \-
     - :doc:`top-15-tap-sinks-trial`
   * - tile-16
     - iou_tile
     - tree balanced by the tile's own script (chains ahead of early
       subtrees, leaves sized); routed (8 passes), swap ECO, GDS, views,
       whole sign-off run (SIGNOFF PASS); register spread 32.8 ps
     - +0.41 (signoff, func SS)
     - 0.0 (signoff)
     - +2.38 (signoff, FF)
     - 0
     - 0 router, 0 deck
     - 4,569.6 (28,021 cells)
     - :doc:`tile-16-clock-balance-trial`
   * - tile-17
     - iou_tile
     - run tile-16 rebuilt from synthesis in a clean checkout; views with
       the kit's input transition limit; whole sign-off run (SIGNOFF PASS,
       every figure equal to run tile-16's)
     - +0.41 (signoff, func SS)
     - 0.0 (signoff)
     - +2.38 (signoff, FF)
     - 0
     - 0 router, 0 deck
     - 4,569.6 (28,021 cells)
     - :doc:`tile-17-clean-rebuild`
   * - top-16
     - nms_top
     - leaf buffers moved to their registers, finish from the routing ECO
       (5 ps hold margin); on run top-14's placement and run tile-15's views;
       routed (7 passes), swap ECO; routing ECO stopped twice with DRT-1231
       and a third time with the session
     - -54.9 (global route)
     - -6.06
     - +5.2 (global route)
     - 0
     - 0 router (route)
     - \-
     - :doc:`top-16-leaf-buffers-and-routing-eco`
   * - top-17
     - nms_top
     - on run tile-16's views (output stage measured), tile input pins held
       to 0.32 ns at global route (35% margin), scan hold 20 ps on hops
       between clock nets; on run top-14's placement; routed (7 passes),
       swap ECO, GDS, views, whole sign-off run (SIGNOFF FAIL: electrical's
       stale row, shift hold; clocks open)
     - +0.29 (signoff, func SS); shift +371.9
     - 0.00
     - +0.06 (signoff, func FF); shift -15.4 (FF)
     - 0
     - 0 router, 0 deck
     - 9,292.8 (64,615 cells)
     - :doc:`top-17-tile16-views-and-margins`
   * - top-18
     - nms_top
     - placed from synthesis on run tile-16's views; tap-net registers on
       their branch's nearest leaf, block scan_in pins repaired to 100 ps
       in the shift session; routed (7 passes), swap ECO, GDS, whole
       sign-off run (SIGNOFF OPEN: hold at FF, clock slew)
     - +0.245 (signoff, func SS); shift +385.5
     - 0.00
     - -8.45 (signoff, FF, both modes)
     - 0
     - 0 router, 0 deck
     - 9,277.2 (64,523 cells)
     - :doc:`top-18-placed-on-tile16-views`
   * - top-19
     - nms_top
     - clean rebuild from synthesis on run tile-17's views; fenced shift
       sessions (tree and global route), clock gate sizing; global route
       (detailed route ended by the machine's restart, build cache lost)
     - -110.4 (global route)
     - -7.31
     - +8.0 (shift, global route)
     - 0
     - \-
     - \-
     - :doc:`top-19-clean-rebuild`
   * - tile-18
     - iou_tile
     - clean rebuild from synthesis for the release build (commit 33215f9);
       routed (8 passes), GDS, views; repeats run tile-17 stage by stage
     - -19.9 (global route)
     - -0.04
     - +2.6 (global route)
     - 0
     - 0 router
     - \- (28,016 cells)
     - :doc:`top-20-tree-median-trials`
   * - top-20
     - nms_top
     - trials of the tree's balancing rule on run tile-18's tree-stage
       abstract, to the global route (not routed); the median rule (trial
       d) goes into the flow
     - -35.7 (global route, trial d; trial a -51.9)
     - -2.67 (trial a -6.36)
     - \-
     - 1 marker
     - \-
     - \-
     - :doc:`top-20-tree-median-trials`
   * - top-21
     - nms_top
     - release build: placed from synthesis in a clean clone on run
       tile-18's views, tree balanced on median sinks; routed (6 passes),
       swap ECO, GDS, views, whole sign-off run (SIGNOFF FAIL: setup
       and hold of one endpoint each, signal slew of 3 pins)
     - -1.02 (signoff, func SS); global route -64.1
     - -0.001
     - -1.03 (signoff, FF, both modes)
     - 0
     - 0 router, 0 deck
     - 9,193.6 (64,912 cells)
     - :doc:`top-21-release-build`
   * - tile-19
     - iou_tile
     - rebuilt from synthesis (commit 4686cfd); routed (8 passes), GDS,
       views, whole sign-off run (SIGNOFF PASS); skew over all registers
       judged: 32.8 ps against 50 ps
     - +0.41 (signoff, func SS)
     - 0.00
     - +2.38 (signoff, FF)
     - 0
     - 0 router
     - 4,569.6 (28,021 cells)
     - :doc:`tile-19-skew-budget`
   * - top-22
     - nms_top
     - rebuilt from synthesis on run tile-19's views, repeating run top-21
       to the global route; detailed route ended by the stop; skew budgets
       on the global route's estimates: west region 65.4 ps against 50 ps
     - -64.1 (global route)
     - -5.14
     - +8.0 (shift, global route)
     - 0
     - \-
     - \-
     - :doc:`top-22-skew-budgets-estimate`
   * - top-23
     - nms_top
     - run top-22 routed (6 passes), swap ECO, skew ECO (13 swaps: west
       region 64.8 to 44.9 ps), GDS, views, whole sign-off run (SIGNOFF
       FAIL on two stale hold rows; setup of one endpoint and signal slew
       of 3 pins open); routed skew budgets: tile 6 facing 44.8 ps against
       44.45 ps
     - -1.48 (signoff, func SS); 0.0 on the flow's extraction
     - -0.001
     - +1.26 (signoff, FF, both modes)
     - 0
     - 0 router, 0 deck
     - 9,193.6 (64,912 cells)
     - :doc:`top-23-skew-eco-routed`
   * - top-24
     - nms_top
     - run top-23's route; swap ECO with a +4 ps setup target and slew
       swaps, skew ECO with the facing phase (2 more swaps: tile 6 facing
       44.8 to 37.3 ps), GDS, views; ``make signoff`` on the build:
       SIGNOFF PASS at both levels
     - +2.29 (signoff, func SS)
     - 0
     - +1.26 (signoff, FF, both modes)
     - 0
     - 0 router, 0 deck
     - 9,193.6 (64,912 cells)
     - :doc:`top-24-eco-targets-facing`

The tile's port budgets are derived in :doc:`tile-00-port-budgets`.

``runs/signoff.csv`` holds the sign-off figures of the tile and the top of
record (run tile-19's build and run top-24, both signed off by ``make
signoff`` at commit 53f1507); it is generated by ``runs/signoff_csv.py``
from the two levels' sign-off folders.
