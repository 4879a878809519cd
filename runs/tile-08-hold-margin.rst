Tile repair after the tree: hold margin
=======================================

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the mean arrival of the built tree. Both corners are
loaded, scan_en is released, and ``repair_timing`` repairs setup and then hold
(``flow/common/cts.tcl``, target ``cts``).

With a hold margin of 10 ps, setup at SS ended at -37.4 ps, on the input edge
registers:

.. code-block:: text

   port_area[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1109.05 1146.40  -37.35 (VIOLATED)
   port_x2[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1109.25 1131.92  -22.68 (VIOLATED)

The free flops behind the port registers are clocked 50 ps (FF) to 71 ps (SS)
after the mean arrival, so an input with a minimum delay of 0 needs hold
buffers. Each BUFx2 adds about 17 ps at FF and 40 ps at SS, and the five on
``row_area[3]`` used up the 30% of the period that the tile keeps on its
inputs. With a margin of 5 ps, which still covers the 4 to 6 ps that flat
timing at the top takes from a block's hold, the port registers pass and the
worst path is again the lane's quotient product.

.. list-table::
   :header-rows: 1

   * - figure (after the tree, placement parasitics)
     - margin 10 ps
     - margin 5 ps
   * - WNS at SS (ps)
     - -37.4
     - -20.9
   * - TNS (ns)
     - -0.625
     - -0.371
   * - worst hold (ps)
     - 9.9
     - 4.9
   * - cells
     - 32,122
     - 30,957
   * - utilization
     - 62.9%
     - 61.8%

The worst hold slack of 4.9 ps is the margin that repair aimed for. The tree
and the repair added about 3,000 cells (11%) and 4.4 points of utilization to
the placed tile.
