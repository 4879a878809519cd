Tile first route
================

Global routing on M2 to M6 (M1 for pin access only) with a layer adjustment
of 0.25 finished with no overflow, M3 the fullest layer:

.. code-block:: text

   M2              190207         71258           37.46%             0 /  0 /  0
   M3              285685        160524           56.19%             0 /  0 /  0
   M4              217588        101065           46.45%             0 /  0 /  0
   Total          1037830        458768           44.20%             0 /  0 /  0

With parasitics from the routes, setup at SS read -59.4 ps before repair and
-53.5 ps after it, 33 ps worse than after the tree. The worst endpoints are
the lane's quotient product (``stage14_product0``, the path noted in
:doc:`tile-06-return-reset`) and ``stage3_width``. Hold repair left -3.9 ps
on a few SI pins, where hold buffers would have broken setup.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, repaired
   * - WNS at SS (ps)
     - -20.9
     - -53.5
   * - TNS (ns)
     - -0.371
     - -1.650
   * - worst hold (ps)
     - 4.9
     - -3.9
   * - cells
     - 30,957
     - 31,606
   * - utilization
     - 61.8%
     - 62.5%

Detailed routing was started nonetheless, to see the router's figures before
the session's end. On 4 threads it did not converge in the time at hand:
pin access took 3 minutes, the first pass 25 minutes and 9.7 GB, and the
second pass was on course for about 35 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16465.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      333    686      0   1896      0    386      0     26      0      8
   Short                0   1145     89   1421     68    555     16    103     10     47
   eolKeepOut           0   3099      0   1494      0   1205      0     54      0      9
   [INFO DRT-0267] cpu time = 01:39:01, elapsed time = 00:25:05, memory = 9005.31 (MB), peak = 9724.00 (MB)
       Completing 30% with 12861 violations.

That run was stopped. A second one, meant to stop after its first pass
(``-droute_end_iter 1``), reproduced the same 16,465 violations and then went
on into the second pass, so it was stopped as well, and the option was taken
out of the flow again. No routed database, GDS, views or sign-off run came
out of this session, and the stages after ``route`` (``finish``, ``gds``,
``views``) have not run yet.

Before the next run the density on M2 and M3 should come down, with larger
adjustments on the lower layers as on the other kits, and the setup miss at
global route should be closed at placement, where the quotient product needs
the split stage from the RTL.
