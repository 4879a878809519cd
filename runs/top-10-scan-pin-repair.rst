Top: shift repair on the scan pins only, SRAM tiers apart
=========================================================

Run top-10 builds the top from the floorplan with the changes made after run
top-09: the shift session repairs hold on the scan pins only (commit
0380045), the SRAM tiers stand 0.48 um apart (commit e8448a7), and the swap
ECO skips ports (commit e6a5ef9). It reuses top-09's synthesis, which had
the same scripts and RTL. It was placed on the LEF that the tile of run
tile-15 writes, taken from that run's grid stage (the new M6 pair on the
tile's north edge, with the implant layers that the routed tile adds), and
on the Liberty of run tile-14's routed views, since tile-15 was still
routing.

What the scan-pin repair gained
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run top-09
     - run top-10
   * - clock tree, functional repair: setup and hold (ps)
     - -34.2 and -77.6
     - -16.8 and -75.4
   * - shift session, delay cells added
     - 2,570 on 2,465 endpoints
     - 182
   * - cells after the tree
     - 65,272
     - 63,069
   * - global route, unrepaired setup (ps)
     - -2,194.7
     - -160.5

The worst paths at global route are now the front end's own, and the row
bus to the far tiles:

.. code-block:: text

    slack_ps   ends  cells  start -> end
      -160.5     23     14  u_front_end.beat1[*]/QN -> u_front_end.u_score_filter.u_top_max.stage1_max[*]/D
      -139.7      4     16  u_front_end.u_box_decoder.context_column[*]/QN -> u_front_end.u_box_decoder.centre_x_low[*]/D
      -101.4     12      6  tile_row[*]/QN -> u_tile7/row_area[*]
       -81.4     30      7  tile_row[*]/QN -> u_tile7/row_box[*]

In run top-08 the worst path of sign-off, from ``u_tile2/ret_dmax[5]`` to
the spine's ``return_merge[22]``, ran through five HB4xp67 delay cells (550
ps of its 640 ps after the tile), added by hold repair while the shift
constraints reached every data pin. No path from a tile's ``ret_*`` outputs
is among the 94 worst path groups of this run at global route.

Global route
------------

Global route now overflowed, where run top-09 had none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              690187        206668           29.94%             2 /  1 / 29
   M3              990512        198894           20.08%             0 /  2 /  2
   M4              897676        232356           25.88%             1 /  0 / 65
   M5             1105428         49725            4.50%             0 /  3 /  3
   M6              836908         79754            9.53%             1 /  0 / 46
   Total          5163687        768291           14.88%             4 /  6 / 145

The router ran rounds of 50 extra iterations, and after each it dropped the
non-default rule of one clock net; the first attempt was stopped after 40
minutes in its second round. Rounds of ten (commit a4ee324) reached the same
overflow in 24 minutes. Every overflowed gcell lies in the spine above the
west third of tile 0 (x 142 to 169 um). The global routes through that
window are mostly unnamed nets of synthesized logic (2,126 of 2,675 net
and layer pairs), with 195 of the row bus and about 150 named front-end
nets. The placement shows why: the front end
fills the west region's north half and spills east into the spine above
tiles 0 and 1, where it takes 51% and 39% of the rows, while the spine above
tiles 2 to 7 holds under 5%. The same spill is in run top-08's placement;
there it routed.

The hold repair then stopped the stage. It found 949 endpoints below the
margin (worst -139.7 ps),
and its incremental route ended in GRT-0232 (congestion too high). The run
went no further.

Next
----

Global placement now caps the spine above tiles 0 and 1 at 30% (a partial
placement blockage), so that the front end stays in the west region, which
uses 49% of its free area. Run top-11 judged it at global route: no
overflow.

What is open
------------

Everything of run top-09's list: sign-off of the new grid, route and macros
on a routed top, the clock tree of doc/plan.rst "Top clock tree", and the
front end's own hold at the tree (-75.4 ps), which comes from launch and
capture registers on different delay chains.

Clock tree prototype on this run's placement
--------------------------------------------

``flow/nms_top/clock_trunk.tcl`` builds the tree of doc/plan.rst "Top clock
tree" on a copy of this run's stitched placement, outside the flow. It reads
the tile's latency from the tile's Liberty (run tile-14's routed views: 292.8
ps to the port registers at SS, the median ``ret_*`` clock to output of 411.8 ps less a 119 ps output
stage measured on the routed tile), finds the registers that face each tile
by timing paths through its pins, places the trunk and tap buffers, builds
the branches with ``clock_tree_synthesis -clk_nets`` and pads early subtrees
with buffer chains. It is not called by the flow yet. Figures at SS with
placement parasitics and no derate, against the tree of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - this run's tree
     - trunk from the west (plan)
     - trunk fed at the middle of the row
   * - insertion, mean (range)
     -
     - 881.7 (808 to 1007) ps
     - 711.0 (664 to 1022) ps
     - 884.0 (842 to 915) ps
   * - skew between a tile and the registers facing it
     - 44.45 ps
     - 99.7 to 212.1 ps
     - 49.6 to 178.1 ps
     - 10.2 to 21.8 ps
   * - west region skew
     - 50 ps
     - 198.8 ps
     - 71.2 ps
     - 70.9 ps
   * - neighbouring spine stages, worst
     - 50 ps
     - 109.5 ps
     - 74.4 ps
     - 27.9 ps
   * - clock slew at TT, worst (pins over 60 ps)
     - 60 ps
     - 164.1 ps (130)
     - 98.3 ps (48)
     - 98.3 ps (48)
   * - clock buffers
     -
     - 1,160
     - 951
     - 963

The plan's trunk from the west misses the facing budget: the 96 row
registers face all eight tiles from the west region, and taps along a trunk
from the west arrive about 46 ps apart a tile (the plan had assumed 25 ps per
70 um). Fed at the middle of the tile row and halved at each level, as
review finding C-R2 proposed, every tile meets it at placement (10 to 22
ps); after a global route four tiles read 45 to 51 ps. The west region's
skew stays over its budget in both shapes, because the builder's trees of
the gated nets are not balanced against each other. Hold, setup and the FF
corner were not measured on either.
