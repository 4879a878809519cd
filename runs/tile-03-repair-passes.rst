Tile placement: repair passes and outline
=========================================

With the logic placed afresh around the fixed slice registers, one
``repair_timing`` pass stopped at its move limit with setup still failing:

.. code-block:: text

   3300+ |  6 | 2121 | 168 | 15 | 202 | +0.5% | -243.665 | ... | 1799 | ...stage14_product0\[34\]...
   final |  6 | 4318 | 168 | 15 | 203 | +0.5% | -214.329 | ... | 1739 | ...stage14_product0\[34\]...
   [WARNING RSZ-0062] Unable to repair all setup violations.

A second pass on the same database took WNS from -214 ps to -68.5 ps, mostly
by moving cells to SLVT (17.5% of the cells). The placement stage now repeats
the pass, up to four times, while it gains at least 5 ps and SLVT stays below
28%, which leaves room under the 32% limit for the clock-tree stage.

Timing-driven placement and repair added 7,700 cells (buffers and clones) and
12% of area, which put the 78.192 um by 136.62 um outline at 65.4%:

.. code-block:: text

   check utilisation 65.4 % (target 54 to 62)
   FAIL utilisation 65.4 % lies outside 54 to 62

The outline for two lanes became 82.944 um by 145.26 um (core 11,560 um2), set
from the placed area of 6,690 um2 at 58%.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-03
     - tile-04
   * - die (um)
     - 78.192 x 136.62
     - 82.944 x 145.26
   * - WNS at SS (ps)
     - -68.5
     - -72.8
   * - TNS (ns)
     - -59.8
     - -65.0
   * - utilisation
     - 65.4%
     - 58.2%
   * - cells
     - 46,427
     - 46,612
   * - SLVT
     - 17.5%
     - 19.0%

The larger outline cost 4 ps of WNS, and the fourth pass gained nothing. The
remaining misses are in the RTL, listed in tile-04.
