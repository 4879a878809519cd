Top: rebuilt to the detailed route, skew budgets on estimates
=============================================================

Run top-22 rebuilds the top from synthesis on run tile-19's views with
commit 4686cfd's flow (``make -f flow/Makefile top_gds top_views
top_power_sources``), because the build cache that held run top-21 was lost
with the machine. The target check now judges the plan's three skew budgets
at the top (doc/plan.rst "Top clock tree"), flat across the tiles
(``flow/nms_top/check_skew.tcl``), and they had never been measured on a
routed top. This stop ends before the run does: its detailed route started
at 10:22 and, at the pace of run tile-19's (about 1.9 times run tile-18's),
needs about four hours. So the budgets were judged on the run's global-route
database with placement-parasitic estimates, and are estimates.

Repeatability
-------------

Up to the global route every figure equals run top-21's: stitch -47.0 ps
with 59,006 cells, tree rounds and delay buffers as before, global route
-50.8 ps unrepaired (TNS -5.00 ns) and -64.1 ps after its repairs, hold
repair of 348 endpoints with 3 cells (RSZ-0064), shift hold +8.0 ps, 64,912
cells.

Skew budgets at the global route
--------------------------------

The global-route database was written out as a netlist with placement
estimates of every net (``estimate_parasitics -placement -spef_file``, clock
wires as on M5, the tree stage's setting) and judged with the tile's routed
netlist and parasitics:

.. code-block:: text

    pass u_tile6 port registers against facing registers: 39.4 ps, budget 44.45 ps (150 port registers 876.8 to 891.4 ps, 150 facing 852.1 to 907.6 ps)
    FAIL west region: 65.4 ps, budget 50.00 ps (8547 registers 844.6 to 910.1 ps, earliest u_front_end.u_box_decoder.u_sigmoid.u_exp2_neg.stage6_table[15]$_DFF_P_, latest u_front_end.u_box_decoder.u_lane1.u_exp2_neg.stage2_zero$_DFF_P_)
    pass spine stages 5 and 6: 47.5 ps, budget 50.00 ps (116 registers 891.6 to 899.6 ps, 33 at 852.1 to 907.6 ps)
    FAIL clock skew nms_top SS: facing skew worst 39.4 ps (budget 44.45), west region 65.4 ps (budget 50.0), neighbouring spine stages worst 47.5 ps (budget 50.0); 9091 top registers on the west branch and 7 spine stages, 0 registers in other tiles left out

.. list-table::
   :header-rows: 1

   * - budget (SS, late arrivals, no derates)
     - limit
     - run top-22, global route, estimate
   * - a tile's port registers against the top registers facing them
     - 44.45 ps
     - 27.2 to 39.4 ps over the eight tiles
   * - west region
     - 50 ps
     - 65.4 ps (8,547 registers)
   * - neighbouring spine stages
     - 50 ps
     - 15.5 to 47.5 ps
   * - all the top's registers, for comparison (no budget)
     - \-
     - 65.5 ps (run top-21 routed: 85.3 ps)

The west region misses its budget, and the miss is already there at the
tree stage: the same estimate on the tree-stage database gives the same
figures to 0.1 ps. Tracing each register of the west branch to its first
clock gate (a scratch script on the same netlist):

.. list-table::
   :header-rows: 1

   * - subtree below the west branch root
     - registers
     - median (ps)
     - range (ps)
   * - ungated tree
     - 3,458
     - 868.5
     - 844.6 to 885.8
   * - box decoder lane gate
     - 1,141
     - 873.5
     - 850.4 to 910.1
   * - survivor buffer, second gate
     - 608
     - 883.4
     - 862.5 to 898.9
   * - decay unit gate
     - 627
     - 883.6
     - 867.5 to 895.2
   * - radix sorter gate
     - 286
     - 888.9
     - 885.1 to 897.2

90% of the registers lie within 39 ps (851.7 to 890.5 ps). The early tail
is the ungated tree (422 of the registers under 851.7 ps, the box
decoder's sigmoid stages among them), the late tail mostly the lane gate's
subtree (180 of those over 890.5 ps). The trunk script balances whole
subtrees and branches on their median sink and leaves the builder's tree
inside each subtree as it is, so the lane gate's subtree keeps its own
59.7 ps and the ungated tree its 41.2 ps. The medians of the 77 gated
subtrees, nested gates included, lie between 852.5 and 897.5 ps. By leaf
buffer (544 in the west region), the latest are the lane gate's
``clkbuf_leaf_14_u_front_end.u_box_decoder.lane_clock`` (13 registers,
907.6 to 910.1 ps) and four more of its leaves at 898.8 to 902.8 ps, and
the earliest are leaves of the ungated tree at 845.2 to 846.5 ps (30
registers each). A repair
would balance the leaves inside the large subtrees, as the tile's own tree
script does (a delay ahead of each early leaf, leaf buffers sized to their
target); it is not built yet, and it changes the tree, so it needs a new
top run from the tree stage. Tap 7 has no spine branch, since every
register facing tile 7 joins the tap of the middle tile it faces, so the
stages are taps 0 to 6.

On the same inputs the bad input (``CHECK_BAD=skew``: the clock driver of
each group's latest register gets 150 ps assigned) turns all 15 group
figures into misses, the 14 that passed among them:

.. code-block:: text

    bad input: the clock drivers of 16 registers assigned 150 ps
    FAIL u_tile0 port registers against facing registers: 142.9 ps, budget 44.45 ps (150 port registers 878.9 to 1007.0 ps, 150 facing 864.0 to 1019.1 ps)
    FAIL spine stages 2 and 3: 130.7 ps, budget 50.00 ps (75 registers 869.6 to 993.8 ps, 169 at 863.9 to 1000.3 ps)
    FAIL clock skew nms_top SS: facing skew worst 171.4 ps (budget 44.45), west region 185.5 ps (budget 50.0), neighbouring spine stages worst 170.6 ps (budget 50.0); ...

The skew of run top-21, the routed top of record, can no longer be measured:
its database is gone. Run top-22 repeats it stage by stage so far, so its
routed database should give run top-21's figures.

Not run
-------

The detailed route, the routed target check, flat timing, the Liberty
comparison and sign-off of this run; the stop ended the run.
