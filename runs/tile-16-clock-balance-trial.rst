Tile: balanced clock tree, routed
=================================

Run tile-16 takes the tile's tree balancing script (``flow/iou_tile/clock_tree.tcl``,
then on a branch: commit e7f3efe with the script of commit deca847 on top)
through routing, the swap ECO and the finish stage. It starts from run
tile-15's stitched placement and ran in a worktree of its own, beside run
top-16. After its sign-off run the script joined the main flow (the commit
that adds this record); run top-16 was still built on run tile-15's views.

The script balances the builder's tree inside the tree stage: a delay chain
ahead of each subtree that ends earlier than the latest register by more
than 3 ps, and each leaf buffer sized to its registers' target, in four
rounds (``doc/plan.rst`` "Tile clock tree" gives the cause of run tile-15's
spread).

.. code-block:: text

    clock balance: registers 273.3 to 317.7 ps
    clock balance round 1: 11 delay chains, 339 leaves resized, registers 298.6 to 320.6 ps
    clock balance round 3: 1 delay chains, 7 leaves resized, registers 305.0 to 320.6 ps
    clock balance round 4: 0 delay chains, 3 leaves resized, registers 305.0 to 320.6 ps

.. list-table::
   :header-rows: 1

   * - stage
     - run tile-15
     - run tile-16
   * - global route, after repair: setup (ps), hold (ps)
     - -9.1, \-
     - -19.9, +2.6
   * - detailed route
     - 0 violations, 2 h 36 min
     - 0 violations in 8 passes, 2 h 29 min, 13.6 GB
   * - swap ECO: setup before, after (ps); swaps
     - \-
     - -16.3, 0.0; 28 setup swaps
   * - finish stage's own extraction: setup, hold (ps)
     - \-
     - 0.0, +2.4
   * - late clock arrival at SS without derates (check_targets)
     - 289.3 to 346.8 ps, spread 57.5 ps
     - 303.8 to 336.6 ps, spread 32.8 ps
   * - latency report's skew at SS (derated early against late)
     - 102.2 ps
     - 78.0 ps
   * - SLVT share
     - \-
     - 3.5% (968 of 28,021 cells)

The spread now meets the plan's 50 ps budget for all registers on the
routed tile. The detailed route took as long as run tile-15's.

Sign-off
--------

The whole ``signoff run`` on the finished tile (``-j 6``, 13 min) ends in
SIGNOFF PASS, 28 checks passed:

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - run tile-15
     - run tile-16
   * - setup slack, func SS
     - +0.62 ps
     - +0.41 ps
   * - hold slack, worst corner (FF)
     - +0.42 ps
     - +2.38 ps
   * - clock skew, port skew
     - \-
     - 35.4 ps, 17.7 ps
   * - clock slew at TT
     - \-
     - 47.2 ps
   * - cell area
     - 4,617.4 um2
     - 4,569.6 um2 (28,021 placed cells)
   * - power at the workload (TT)
     - 11.72 mW
     - 11.60 mW
   * - static IR drop
     - \-
     - 0.274%

Its views (LEF, Liberty per corner, each corner in a session of its own)
were written in the worktree. The top takes them in its next run.

Our own checks on the final database pass: ``check_targets`` (SLVT 3.5%,
late arrivals 303.8 to 336.6 ps without derates), the floorplan check
(5,351 of 5,351 scripted registers on their slots), the scan shift through
all four chains (5,886 stages, 0 wrong) and the scan port check.

.. image:: ../doc/images/iou_tile_routed.png
   :width: 300

.. image:: ../doc/images/iou_tile_clock.png
   :width: 300
